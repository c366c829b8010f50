// Shifts a known pattern through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam realtime PERIOD = 40.0;   // scan_clk

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        dec_valid = 1'b0;
  wire         dec_ready;
  logic [63:0] dec_data = '0;
  logic        dec_last = 1'b0;
  logic [15:0] dec_tag = '0;
  logic [1:0]  dec_status = '0;
  wire         bm_tvalid;
  logic        bm_tready = 1'b0;
  wire  [63:0] bm_tdata;
  wire         bm_tlast;
  wire  [15:0] bm_tuser;
  wire  [3:0]  bm_tid;
  logic        lkp_req_valid = 1'b0;
  wire         lkp_req_ready;
  logic [15:0] lkp_req_tag = '0;
  logic [3:0]  lkp_req_id = '0;
  wire         lkp_rsp_valid;
  logic        lkp_rsp_ready = 1'b0;
  wire  [3:0]  lkp_rsp_id;
  wire  [1:0]  lkp_rsp_status;
  wire         fmt_valid;
  logic        fmt_ready = 1'b0;
  wire  [63:0] fmt_data;
  wire         fmt_last;
  wire  [1:0]  fmt_kind;
  wire  [15:0] fmt_tag;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  sector_cache dut (.*);

  // CHAIN LENGTHS
  int length [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int position;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chain list %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d", chain, position) != 2)
        continue;
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%s lists chain %0d, but the block has %0d", path, chain, CHAINS);
      if (position != length[chain])
        $fatal(1, "%s lists position %0d of chain %0d after %0d elements", path, position, chain, length[chain]);
      length[chain]++;
    end
    $fclose(file);
  endtask

  // PATTERNS
  // Every chain gets its own pattern, so two crossed chains cannot pass.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [63:0] scramble(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // SHIFT
  // The output is sampled in the low phase before each rising edge, so the
  // sample taken before edge n shows what n edges have shifted out. From an
  // unknown start the first full pattern can only appear at the chain length.
  logic observed [CHAINS][$];

  function automatic int pattern_lag(int chain);
    for (int lag = 0; lag + PATTERN_BITS <= observed[chain].size(); lag++) begin
      bit same = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        if (observed[chain][lag + bit_index] !== pattern[chain][bit_index])
          same = 1'b0;
      if (same)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int passed;
    int failed;
    int lag;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = scramble(64'h9e37_79b9_7f4a_7c15 * (chain + 1));
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS + 2; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // VERDICT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = pattern_lag(chain);
      if (length[chain] > 0 && lag == length[chain]) begin
        passed++;
        $display("PASS chain_%0d: %0d flops listed, pattern seen after %0d shifts", chain, length[chain], lag);
      end else begin
        failed++;
        if (lag < 0)
          $display("FAIL chain_%0d: %0d flops listed, pattern never seen at scan_out[%0d]", chain, length[chain], chain);
        else
          $display("FAIL chain_%0d: %0d flops listed, pattern seen after %0d shifts", chain, length[chain], lag);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
