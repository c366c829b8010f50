// SRAM accesses, clock gate enables and register loads of one bench run, bound into sector_cache.
module access_probe
  import sector_cache_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 82
) (
  input logic clk,
  input logic apb_clk,
  input logic rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  // SPANS
  // Every count is kept for the whole run and for the window named by plusargs, which is the
  // whole run when none is given.
  localparam int SPANS = 2;
  localparam int RUN = 0;
  localparam int WINDOW = 1;

  string table_path;
  string test_name;
  int    seed;
  bit    windowed;
  real   window_from_ns;
  real   window_to_ns;
  real   first_edge_ns;
  real   second_edge_ns;
  real   last_edge_ns;
  int    cycles [SPANS];
  int    apb_cycles [SPANS];

  initial begin
    table_path = "";
    void'($value$plusargs("access_probe_table=%s", table_path));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    windowed = $value$plusargs("access_probe_from_ns=%f", window_from_ns)
               && $value$plusargs("access_probe_to_ns=%f", window_to_ns);
    first_edge_ns = -1.0;
    second_edge_ns = -1.0;
  end

  function automatic logic [SPANS-1:0] spans_now();
    logic [SPANS-1:0] result;
    result[RUN] = 1'b1;
    result[WINDOW] = !windowed || (($realtime >= window_from_ns) && ($realtime < window_to_ns));
    return result;
  endfunction

  // MACROS
  localparam int MACROS = 9;
  localparam int DIRECTORY = 4;
  localparam int PARITY = 5;                // u_p_low, u_p_high, u_q_low, u_q_high
  localparam int SOURCES = 7;

  // Slot port sources
  localparam int SLOT_STREAM = 0;
  localparam int SLOT_SNAPSHOT = 1;
  localparam int SLOT_HIT = 2;
  localparam int SLOT_FORMAT = 3;
  localparam int SLOT_CANCEL = 4;
  localparam int SLOT_OTHER = 5;

  // Parity word kinds
  localparam int WORD_ACCUMULATE = 0;
  localparam int WORD_DIRECT_SNAPSHOT = 1;
  localparam int WORD_DIRECT_PLAIN = 2;
  localparam int WORD_ZERO_SNAPSHOT = 3;
  localparam int WORD_ZERO_PLAIN = 4;
  localparam int WORD_CANCEL = 5;
  localparam int WORD_OTHER = 6;
  localparam int WORD_NONE = 7;

  // Directory requesters
  localparam int PORT_RESET = 0;
  localparam int PORT_SWEEP = 1;
  localparam int PORT_UPDATE = 2;
  localparam int PORT_LOOKUP = 3;
  localparam int PORT_REWRITE = 4;
  localparam int PORT_REGISTER = 5;
  localparam int PORT_OTHER = 6;

  string macro_name [MACROS] = '{"u_slot_bank.u_slot0", "u_slot_bank.u_slot1", "u_slot_bank.u_slot2",
                                 "u_slot_bank.u_slot3", "u_directory.u_sram", "u_parity.u_p_low",
                                 "u_parity.u_p_high", "u_parity.u_q_low", "u_parity.u_q_high"};
  string slot_source_name [SOURCES - 1] = '{"ingress stream words", "snapshot words of a pass", "hit egress reads",
                                            "format egress reads", "cancel pass reads", "unclassified"};
  string word_kind_name [SOURCES] = '{"accumulate words", "direct words with a snapshot",
                                      "direct words without a snapshot", "zero words of a pass with a snapshot",
                                      "zero words of a pass without a snapshot", "cancel pass words",
                                      "unclassified"};
  string port_name [SOURCES] = '{"writes while the core is held in reset", "initialisation sweep",
                                 "ingress update", "lookup", "rewrite", "APB access", "unclassified"};

  function automatic int source_count(int macro);
    return (macro < DIRECTORY) ? 6 : 7;
  endfunction

  function automatic string source_name(int macro, int source);
    if (macro < DIRECTORY) begin
      return slot_source_name[source];
    end
    return (macro == DIRECTORY) ? port_name[source] : word_kind_name[source];
  endfunction

  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] macro_write;
  int                read_source [MACROS];
  int                write_source [MACROS];

  // Read and write as the macro pins see them
  assign macro_read[0] = u_slot_bank.u_slot0.u_macro.A_MEN && u_slot_bank.u_slot0.u_macro.A_REN;
  assign macro_read[1] = u_slot_bank.u_slot1.u_macro.A_MEN && u_slot_bank.u_slot1.u_macro.A_REN;
  assign macro_read[2] = u_slot_bank.u_slot2.u_macro.A_MEN && u_slot_bank.u_slot2.u_macro.A_REN;
  assign macro_read[3] = u_slot_bank.u_slot3.u_macro.A_MEN && u_slot_bank.u_slot3.u_macro.A_REN;
  assign macro_write[0] = u_slot_bank.u_slot0.u_macro.A_MEN && u_slot_bank.u_slot0.u_macro.A_WEN;
  assign macro_write[1] = u_slot_bank.u_slot1.u_macro.A_MEN && u_slot_bank.u_slot1.u_macro.A_WEN;
  assign macro_write[2] = u_slot_bank.u_slot2.u_macro.A_MEN && u_slot_bank.u_slot2.u_macro.A_WEN;
  assign macro_write[3] = u_slot_bank.u_slot3.u_macro.A_MEN && u_slot_bank.u_slot3.u_macro.A_WEN;
  assign macro_read[DIRECTORY] = u_directory.u_sram.u_macro.A_MEN && u_directory.u_sram.u_macro.A_REN;
  assign macro_write[DIRECTORY] = u_directory.u_sram.u_macro.A_MEN && u_directory.u_sram.u_macro.A_WEN;
  assign macro_read[PARITY] = u_parity.u_p_low.u_macro.A_MEN && u_parity.u_p_low.u_macro.A_REN;
  assign macro_read[PARITY+1] = u_parity.u_p_high.u_macro.A_MEN && u_parity.u_p_high.u_macro.A_REN;
  assign macro_read[PARITY+2] = u_parity.u_q_low.u_macro.A_MEN && u_parity.u_q_low.u_macro.A_REN;
  assign macro_read[PARITY+3] = u_parity.u_q_high.u_macro.A_MEN && u_parity.u_q_high.u_macro.A_REN;
  assign macro_write[PARITY] = u_parity.u_p_low.u_macro.B_MEN && u_parity.u_p_low.u_macro.B_WEN;
  assign macro_write[PARITY+1] = u_parity.u_p_high.u_macro.B_MEN && u_parity.u_p_high.u_macro.B_WEN;
  assign macro_write[PARITY+2] = u_parity.u_q_low.u_macro.B_MEN && u_parity.u_q_low.u_macro.B_WEN;
  assign macro_write[PARITY+3] = u_parity.u_q_high.u_macro.B_MEN && u_parity.u_q_high.u_macro.B_WEN;

  // SLOT PORT SOURCES
  // The port register takes its source one cycle ahead of the macro access.
  int slot_source [SLOT_COUNT];
  int slot_source_q [SLOT_COUNT] = '{default: SLOT_OTHER};

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_source[s] = SLOT_OTHER;
      if (u_slot_bank.ingress_here[s]) begin
        slot_source[s] = SLOT_STREAM;
      end else if (u_slot_bank.snapshot_p_here[s] || u_slot_bank.snapshot_q_here[s]) begin
        slot_source[s] = SLOT_SNAPSHOT;
      end else begin
        for (int r = 0; r < READER_COUNT; r++) begin
          if (u_slot_bank.read_valid[r] && u_slot_bank.lock_held[r] && (u_slot_bank.active_slot[r] == 2'(s))) begin
            slot_source[s] = (r == READER_CANCEL) ? SLOT_CANCEL : ((r == READER_FORMAT) ? SLOT_FORMAT : SLOT_HIT);
          end
        end
      end
    end
  end

  // PARITY WORD KINDS
  // A word is read on port A one cycle after it enters the engine and written on port B two
  // cycles later, so its kind follows it down a pipeline of its own.
  int word_kind;
  int stage_kind_q [3] = '{default: WORD_NONE};   // words in stages 1 to 3

  always_comb begin
    word_kind = WORD_NONE;
    if (int'(u_parity.beat_valid) + int'(u_parity.generate_word) + int'(u_parity.read_data_valid) > 1) begin
      word_kind = WORD_OTHER;
    end else if (u_parity.read_data_valid) begin
      word_kind = WORD_CANCEL;
    end else if (u_parity.generate_word) begin
      word_kind = u_parity.pass_copy ? WORD_ZERO_SNAPSHOT : WORD_ZERO_PLAIN;
    end else if (u_parity.beat_valid) begin
      if (!u_parity.beat_switch) begin
        word_kind = WORD_ACCUMULATE;
      end else begin
        word_kind = u_parity.pass_copy ? WORD_DIRECT_SNAPSHOT : WORD_DIRECT_PLAIN;
      end
    end
  end

  // DIRECTORY REQUESTERS
  int port_user;

  always_comb begin
    port_user = PORT_OTHER;
    if (!rst_n) begin
      port_user = PORT_RESET;
    end else if (u_directory.sweep_q) begin
      port_user = PORT_SWEEP;
    end else if (u_directory.update_grant) begin
      port_user = PORT_UPDATE;
    end else if (u_directory.register_grant) begin
      port_user = PORT_REGISTER;
    end else if (u_directory.lookup_grant) begin
      port_user = u_lookup.stage1_rewrite_q ? PORT_REWRITE : PORT_LOOKUP;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      read_source[s] = slot_source_q[s];
      write_source[s] = slot_source_q[s];
    end
    read_source[DIRECTORY] = port_user;
    write_source[DIRECTORY] = port_user;
    for (int m = PARITY; m < MACROS; m++) begin
      read_source[m] = (stage_kind_q[0] == WORD_NONE) ? WORD_OTHER : stage_kind_q[0];
      write_source[m] = (stage_kind_q[2] == WORD_NONE) ? WORD_OTHER : stage_kind_q[2];
    end
  end

  // WORKLOAD EVENTS
  localparam int EVENTS = 20;
  localparam int E_RESETS = 0;
  localparam int E_DECODER_BEATS = 1;
  localparam int E_STREAM_WORDS = 2;
  localparam int E_TRANSFER_ENDS = 3;
  localparam int E_PLAIN_WORDS = 4;
  localparam int E_SWITCH_WORDS = 5;
  localparam int E_SNAPSHOT_PASSES = 6;
  localparam int E_PLAIN_PASSES = 7;
  localparam int E_FLUSH_PASSES = 8;
  localparam int E_CANCEL_PASSES = 9;
  localparam int E_CANCEL_WORDS = 10;
  localparam int E_LOOKUPS = 11;
  localparam int E_REWRITES = 12;
  localparam int E_HITS = 13;
  localparam int E_HIT_WORDS = 14;
  localparam int E_FORMAT_TRANSFERS = 15;
  localparam int E_FORMAT_WORDS = 16;
  localparam int E_APB_READS = 17;
  localparam int E_APB_WRITES = 18;
  localparam int E_LOOKUPS_WITHOUT_ENTRY = 19;

  string event_name [EVENTS] = '{
    "core resets released",
    "decoder beats accepted",
    "stream words kept for a slot",
    "transfer ends that write the directory",
    "plain member words",
    "switching member words",
    "passes with a snapshot at a band switch",
    "passes without a snapshot at a band switch",
    "flush passes",
    "cancel passes",
    "cancel pass words",
    "lookup requests accepted",
    "rewrite commands",
    "hits pushed to hit egress",
    "hit stream words",
    "formatter transfers",
    "format stream words",
    "APB directory reads",
    "APB directory writes",
    "lookup directory reads answered without the entry"
  };

  int   event_amount [EVENTS];
  logic rst_n_q = 1'b0;

  always_comb begin
    event_amount[E_RESETS] = int'(rst_n && !rst_n_q);
    event_amount[E_DECODER_BEATS] = int'(u_ingress.accept);
    event_amount[E_STREAM_WORDS] = int'(u_ingress.data_beat && u_ingress.beat_kept);
    event_amount[E_TRANSFER_ENDS] = int'(u_ingress.data_end || u_ingress.failed_notice);
    event_amount[E_PLAIN_WORDS] = int'(u_ingress.parity_beat && !u_ingress.cur_switch);
    event_amount[E_SWITCH_WORDS] = int'(u_ingress.parity_beat && u_ingress.cur_switch);
    event_amount[E_SNAPSHOT_PASSES] = int'(u_parity.pass_start && u_parity.pass_snapshot && !u_parity.pass_flush);
    event_amount[E_PLAIN_PASSES] = int'(u_parity.pass_start && !u_parity.pass_snapshot);
    event_amount[E_FLUSH_PASSES] = int'(u_parity.pass_start && u_parity.pass_flush);
    event_amount[E_CANCEL_PASSES] = int'(u_parity.cancel_start);
    event_amount[E_CANCEL_WORDS] = u_parity.cancel_start ? int'(u_parity.cancel_beats) : 0;
    event_amount[E_LOOKUPS] = int'(u_lookup.accept);
    event_amount[E_REWRITES] = int'(u_lookup.rewrite_request);
    event_amount[E_HITS] = int'(u_hit_egress.hit_push);
    event_amount[E_HIT_WORDS] = int'(u_hit_egress.bm_tvalid && u_hit_egress.bm_tready);
    event_amount[E_FORMAT_TRANSFERS] = int'(u_format_egress.retire);
    event_amount[E_FORMAT_WORDS] = int'(u_format_egress.fmt_valid && u_format_egress.fmt_ready);
    event_amount[E_APB_READS] = int'(u_registers.directory_start && !u_registers.reg_write_data[1]);
    event_amount[E_APB_WRITES] = int'(u_registers.directory_start && u_registers.reg_write_data[1]);
    event_amount[E_LOOKUPS_WITHOUT_ENTRY] = int'(u_lookup.stage2_valid_q && !u_lookup.stage2_flag_q
                                                 || (u_lookup.stage2_valid_q && u_lookup.stage2_inflight_q
                                                     && !u_lookup.stage2_rewrite_q));
  end

  // ACCESSES THE FUNCTION NEEDS
  // One slot write per stream word and per snapshot word, one slot read per word on the hit or
  // format stream and per cancel word. One parity read and write per member word, where a word of a
  // pass is read only for its snapshot. The directory is written by the sweep after a reset and at
  // every transfer end, and read once per lookup, rewrite or APB read.
  int needed_reads [MACROS];
  int needed_writes [MACROS];

  always_comb begin
    int pass_words;
    int pass_reads;
    int cancel_words;
    pass_words = u_parity.pass_start ? SECTOR_WORDS : 0;
    pass_reads = (u_parity.pass_start && u_parity.pass_snapshot) ? SECTOR_WORDS : 0;
    cancel_words = u_parity.cancel_start ? int'(u_parity.cancel_beats) : 0;
    for (int m = 0; m < MACROS; m++) begin
      needed_reads[m] = 0;
      needed_writes[m] = 0;
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (u_ingress.data_beat && u_ingress.beat_kept && (u_ingress.cur_slot == 2'(s))) begin
        needed_writes[s] += 1;
      end
      if (u_parity.pass_slot_p == 2'(s)) begin
        needed_writes[s] += pass_reads;
      end
      if (u_parity.pass_slot_q == 2'(s)) begin
        needed_writes[s] += pass_reads;
      end
      if (u_hit_egress.bm_tvalid && u_hit_egress.bm_tready && (u_hit_egress.slot_q[0] == 2'(s))) begin
        needed_reads[s] += 1;
      end
      if (u_format_egress.fmt_valid && u_format_egress.fmt_ready && (u_format_egress.slot_q[0] == 2'(s))) begin
        needed_reads[s] += 1;
      end
      if (u_parity.cancel_slot == 2'(s)) begin
        needed_reads[s] += cancel_words;
      end
    end
    needed_writes[DIRECTORY] = event_amount[E_RESETS] * DIRECTORY_ENTRIES + event_amount[E_TRANSFER_ENDS]
                               + event_amount[E_APB_WRITES];
    needed_reads[DIRECTORY] = event_amount[E_LOOKUPS] + event_amount[E_REWRITES] + event_amount[E_APB_READS];
    for (int m = PARITY; m < MACROS; m++) begin
      needed_reads[m] = event_amount[E_PLAIN_WORDS] + pass_reads + cancel_words;
      needed_writes[m] = event_amount[E_PLAIN_WORDS] + pass_words + cancel_words;
    end
  end

  // CLOCK GATES
  localparam int HIT_WORDS = 4;             // stream_fifo places less the output register
  localparam int FORMAT_WORDS = 5;
  localparam int G_INGRESS = 0;
  localparam int G_INFLIGHT = G_INGRESS + 6;
  localparam int G_OWNER = G_INFLIGHT + INFLIGHT_DEPTH;
  localparam int G_PORT = G_OWNER + SLOT_COUNT;
  localparam int G_READ = G_PORT + SLOT_COUNT;
  localparam int G_DIRECTORY = G_READ + SLOT_COUNT;
  localparam int G_PARITY = G_DIRECTORY + 2;
  localparam int G_LOOKUP = G_PARITY + 8;
  localparam int G_HIT = G_LOOKUP + 4;
  localparam int G_HIT_WORD = G_HIT + 3;
  localparam int G_FORMAT = G_HIT_WORD + HIT_WORDS;
  localparam int G_FORMAT_WORD = G_FORMAT + 5;
  localparam int G_REGISTERS = G_FORMAT_WORD + FORMAT_WORDS;
  localparam int G_BRIDGE = G_REGISTERS + 4;
  localparam int GATES = G_BRIDGE + 2;
  localparam int APB_GATES = 2;

  logic [GATES-1:0]     gate_enable;
  string                gate_name [GATES];
  string                gate_unit [GATES];
  int                   gate_flops [GATES];
  logic [APB_GATES-1:0] apb_gate_enable;
  string                apb_gate_name [APB_GATES];
  int                   apb_gate_flops [APB_GATES];

  `define ACCESS_PROBE_GATE(INDEX, UNIT, INSTANCE, FLOPS) \
    assign gate_enable[INDEX] = INSTANCE.enable; \
    initial begin \
      gate_name[INDEX] = `"INSTANCE`"; \
      gate_unit[INDEX] = UNIT; \
      gate_flops[INDEX] = FLOPS; \
    end

  `ACCESS_PROBE_GATE(G_INGRESS, "ingress", u_ingress.u_beat_gate,
    $bits(u_ingress.skid_data_q) + $bits(u_ingress.skid_last_q) + $bits(u_ingress.skid_tag_q)
    + $bits(u_ingress.skid_status_q) + $bits(u_ingress.d_data_q) + $bits(u_ingress.d_last_q)
    + $bits(u_ingress.d_tag_q) + $bits(u_ingress.d_status_q))
  `ACCESS_PROBE_GATE(G_INGRESS + 1, "ingress", u_ingress.u_context_gate,
    $bits(u_ingress.open_q) + $bits(u_ingress.drop_q) + $bits(u_ingress.member_q) + $bits(u_ingress.switch_q)
    + $bits(u_ingress.deferred_q) + $bits(u_ingress.coefficient_q) + $bits(u_ingress.beat_count_q)
    + $bits(u_ingress.crc_q) + $bits(u_ingress.entry_q) + $bits(u_ingress.sector_tag_q)
    + $bits(u_ingress.sector_status_q) + $bits(u_ingress.sector_slot_q))
  `ACCESS_PROBE_GATE(G_INGRESS + 2, "ingress", u_ingress.u_band_gate,
    $bits(u_ingress.track_q) + $bits(u_ingress.move_pending_q) + $bits(u_ingress.move_track_q)
    + $bits(u_ingress.band_current_valid_q) + $bits(u_ingress.band_current_first_q)
    + $bits(u_ingress.band_current_last_q) + $bits(u_ingress.band_track_q) + $bits(u_ingress.band_open_q)
    + $bits(u_ingress.band_next_valid_q) + $bits(u_ingress.band_next_first_q) + $bits(u_ingress.band_next_last_q))
  `ACCESS_PROBE_GATE(G_INGRESS + 3, "ingress", u_ingress.u_accumulated_gate, $bits(u_ingress.accumulated_q))
  `ACCESS_PROBE_GATE(G_INGRESS + 4, "ingress", u_ingress.u_end_gate,
    $bits(u_ingress.end_head_q) + $bits(u_ingress.end_next_q) + $bits(u_ingress.end_head_valid_q)
    + $bits(u_ingress.end_next_valid_q))
  `ACCESS_PROBE_GATE(G_INGRESS + 5, "ingress", u_ingress.u_cancel_gate,
    $bits(u_ingress.cancel_beats_q) + $bits(u_ingress.cancel_coefficient_q) + $bits(u_ingress.cancel_slot_q))

  for (genvar e = 0; e < INFLIGHT_DEPTH; e++) begin : g_inflight_gate
    assign gate_enable[G_INFLIGHT + e] = u_inflight.g_entry[e].u_gate.enable;
    initial begin
      gate_name[G_INFLIGHT + e] = $sformatf("u_inflight.g_entry[%0d].u_gate", e);
      gate_unit[G_INFLIGHT + e] = "inflight_table";
      gate_flops[G_INFLIGHT + e] = $bits(u_inflight.g_entry[e].entry_index_q);
    end
  end

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot_gate
    assign gate_enable[G_OWNER + s] = u_slot_control.g_owner[s].u_gate.enable;
    assign gate_enable[G_PORT + s] = u_slot_bank.g_port[s].u_gate.enable;
    assign gate_enable[G_READ + s] = u_slot_bank.g_read[s].u_gate.enable;
    initial begin
      gate_name[G_OWNER + s] = $sformatf("u_slot_control.g_owner[%0d].u_gate", s);
      gate_unit[G_OWNER + s] = "slot_control";
      gate_flops[G_OWNER + s] = $bits(u_slot_control.g_owner[s].slot_owner_q);
      gate_name[G_PORT + s] = $sformatf("u_slot_bank.g_port[%0d].u_gate", s);
      gate_unit[G_PORT + s] = "slot_bank";
      gate_flops[G_PORT + s] = $bits(u_slot_bank.g_port[s].address_q) + $bits(u_slot_bank.g_port[s].data_q);
      gate_name[G_READ + s] = $sformatf("u_slot_bank.g_read[%0d].u_gate", s);
      gate_unit[G_READ + s] = "slot_bank";
      gate_flops[G_READ + s] = $bits(u_slot_bank.g_read[s].word_q);
    end
  end

  `ACCESS_PROBE_GATE(G_DIRECTORY, "tag_directory", u_directory.u_sweep_gate,
    $bits(u_directory.sweep_q) + $bits(u_directory.sweep_index_q))
  `ACCESS_PROBE_GATE(G_DIRECTORY + 1, "tag_directory", u_directory.u_flag_gate, $bits(u_directory.flag_q))

  `ACCESS_PROBE_GATE(G_PARITY, "parity_engine", u_parity.u_stage1_gate,
    $bits(u_parity.stage1_word_q) + $bits(u_parity.stage1_data_q) + $bits(u_parity.stage1_power_q)
    + $bits(u_parity.stage1_direct_q) + $bits(u_parity.stage1_snapshot_q) + $bits(u_parity.stage1_final_q))
  `ACCESS_PROBE_GATE(G_PARITY + 1, "parity_engine", u_parity.u_stage2_gate,
    $bits(u_parity.stage2_word_q) + $bits(u_parity.operand_p_q) + $bits(u_parity.operand_q_q)
    + $bits(u_parity.stage2_direct_q) + $bits(u_parity.stage2_snapshot_q) + $bits(u_parity.stage2_final_q))
  `ACCESS_PROBE_GATE(G_PARITY + 2, "parity_engine", u_parity.u_stage3_gate,
    $bits(u_parity.stage3_word_q) + $bits(u_parity.stage3_direct_q) + $bits(u_parity.stage3_snapshot_q)
    + $bits(u_parity.stage3_final_q))
  `ACCESS_PROBE_GATE(G_PARITY + 3, "parity_engine", u_parity.u_direct_gate,
    $bits(u_parity.direct_p_q) + $bits(u_parity.direct_q_q))
  `ACCESS_PROBE_GATE(G_PARITY + 4, "parity_engine", u_parity.u_snapshot_gate,
    $bits(u_parity.captured_p_q) + $bits(u_parity.captured_q_q) + $bits(u_parity.snapshot_p_q)
    + $bits(u_parity.snapshot_q_q))
  `ACCESS_PROBE_GATE(G_PARITY + 5, "parity_engine", u_parity.u_word_gate, $bits(u_parity.snapshot_word_q))
  `ACCESS_PROBE_GATE(G_PARITY + 6, "parity_engine", u_parity.u_cancel_gate,
    $bits(u_parity.cancel_slot_q) + $bits(u_parity.cancel_words_q) + $bits(u_parity.cancel_coefficient_q))
  `ACCESS_PROBE_GATE(G_PARITY + 7, "parity_engine", u_parity.u_count_gate,
    $bits(u_parity.cancel_read_word_q) + $bits(u_parity.cancel_arrived_q))

  `ACCESS_PROBE_GATE(G_LOOKUP, "lookup_unit", u_lookup.u_skid_gate,
    $bits(u_lookup.skid_tag_q) + $bits(u_lookup.skid_id_q))
  `ACCESS_PROBE_GATE(G_LOOKUP + 1, "lookup_unit", u_lookup.u_stage1_gate,
    $bits(u_lookup.stage1_tag_q) + $bits(u_lookup.stage1_id_q))
  `ACCESS_PROBE_GATE(G_LOOKUP + 2, "lookup_unit", u_lookup.u_stage2_gate,
    $bits(u_lookup.stage2_rewrite_q) + $bits(u_lookup.stage2_tag_q) + $bits(u_lookup.stage2_id_q)
    + $bits(u_lookup.stage2_inflight_q) + $bits(u_lookup.stage2_flag_q) + $bits(u_lookup.stage2_window_q)
    + $bits(u_lookup.stage2_owner_match_q))
  `ACCESS_PROBE_GATE(G_LOOKUP + 3, "lookup_unit", u_lookup.u_response_gate,
    $bits(u_lookup.response_valid_q) + $bits(u_lookup.response_id_q) + $bits(u_lookup.response_status_q))

  `ACCESS_PROBE_GATE(G_HIT, "hit_egress", u_hit_egress.u_queue_gate,
    $bits(u_hit_egress.slot_q) + $bits(u_hit_egress.tag_q) + $bits(u_hit_egress.id_q))
  `ACCESS_PROBE_GATE(G_HIT + 1, "hit_egress", u_hit_egress.u_word_gate, $bits(u_hit_egress.read_word_q))
  `ACCESS_PROBE_GATE(G_HIT + 2, "stream_fifo", u_hit_egress.u_fifo.u_out_gate, $bits(u_hit_egress.u_fifo.out_data_q))

  for (genvar i = 0; i < HIT_WORDS; i++) begin : g_hit_word_gate
    assign gate_enable[G_HIT_WORD + i] = u_hit_egress.u_fifo.g_word[i].u_gate.enable;
    initial begin
      gate_name[G_HIT_WORD + i] = $sformatf("u_hit_egress.u_fifo.g_word[%0d].u_gate", i);
      gate_unit[G_HIT_WORD + i] = "stream_fifo";
      gate_flops[G_HIT_WORD + i] = $bits(u_hit_egress.u_fifo.g_word[i].word_q);
    end
  end

  `ACCESS_PROBE_GATE(G_FORMAT, "format_egress", u_format_egress.u_queue_gate,
    $bits(u_format_egress.kind_q) + $bits(u_format_egress.slot_q) + $bits(u_format_egress.tag_q))
  `ACCESS_PROBE_GATE(G_FORMAT + 1, "format_egress", u_format_egress.u_word_gate, $bits(u_format_egress.read_word_q))
  `ACCESS_PROBE_GATE(G_FORMAT + 2, "format_egress", u_format_egress.u_data_gate,
    $bits(u_format_egress.word_last_q) + $bits(u_format_egress.word_parity_q) + $bits(u_format_egress.word_data_q))
  `ACCESS_PROBE_GATE(G_FORMAT + 3, "format_egress", u_format_egress.u_crc_gate, $bits(u_format_egress.crc_q))
  `ACCESS_PROBE_GATE(G_FORMAT + 4, "stream_fifo", u_format_egress.u_fifo.u_out_gate,
    $bits(u_format_egress.u_fifo.out_data_q))

  for (genvar i = 0; i < FORMAT_WORDS; i++) begin : g_format_word_gate
    assign gate_enable[G_FORMAT_WORD + i] = u_format_egress.u_fifo.g_word[i].u_gate.enable;
    initial begin
      gate_name[G_FORMAT_WORD + i] = $sformatf("u_format_egress.u_fifo.g_word[%0d].u_gate", i);
      gate_unit[G_FORMAT_WORD + i] = "stream_fifo";
      gate_flops[G_FORMAT_WORD + i] = $bits(u_format_egress.u_fifo.g_word[i].word_q);
    end
  end

  `ACCESS_PROBE_GATE(G_REGISTERS, "control_registers", u_registers.u_directory_gate,
    $bits(u_registers.dir_index_q) + $bits(u_registers.dir_data_q) + $bits(u_registers.dir_mask_q))
  `ACCESS_PROBE_GATE(G_REGISTERS + 1, "control_registers", u_registers.u_read_gate, $bits(u_registers.read_data_q))
  `ACCESS_PROBE_GATE(G_REGISTERS + 2, "control_registers", u_registers.u_irq_gate,
    $bits(u_registers.irq_pending_q) + $bits(u_registers.irq_enable_q))
  `ACCESS_PROBE_GATE(G_REGISTERS + 3, "control_registers", u_registers.u_count_gate,
    $bits(u_registers.count_good_q) + $bits(u_registers.count_crc_q) + $bits(u_registers.count_length_q)
    + $bits(u_registers.count_other_q) + $bits(u_registers.count_lookups_q) + $bits(u_registers.count_hits_q)
    + $bits(u_registers.count_deferred_q))

  `ACCESS_PROBE_GATE(G_BRIDGE, "apb_bridge", u_apb_bridge.u_take_gate,
    $bits(u_apb_bridge.reg_write_q) + $bits(u_apb_bridge.reg_address_q) + $bits(u_apb_bridge.reg_write_data_q))
  `ACCESS_PROBE_GATE(G_BRIDGE + 1, "apb_bridge", u_apb_bridge.u_answer_gate,
    $bits(u_apb_bridge.held_read_data_q) + $bits(u_apb_bridge.held_error_q))

  `undef ACCESS_PROBE_GATE

  // The two gates of the pclk side are counted on pclk edges.
  assign apb_gate_enable[0] = u_apb_bridge.u_held_gate.enable;
  assign apb_gate_enable[1] = u_apb_bridge.u_response_gate.enable;

  initial begin
    apb_gate_name[0] = "u_apb_bridge.u_held_gate";
    apb_gate_flops[0] = $bits(u_apb_bridge.held_write_q) + $bits(u_apb_bridge.held_address_q)
                        + $bits(u_apb_bridge.held_write_data_q);
    apb_gate_name[1] = "u_apb_bridge.u_response_gate";
    apb_gate_flops[1] = $bits(u_apb_bridge.apb_pslverr_q) + $bits(u_apb_bridge.apb_prdata_q);
  end

  // REGISTER LOADS
  // A register is loaded in a cycle when its clock runs, the core is out of reset and its load
  // condition holds.
  localparam int R_INGRESS = 0;
  localparam int R_INFLIGHT = R_INGRESS + 11;
  localparam int R_SLOT_CONTROL = R_INFLIGHT + 1;
  localparam int R_PORT = R_SLOT_CONTROL + 1 + SLOT_COUNT;
  localparam int R_LOOKUP = R_PORT + 3 * SLOT_COUNT;
  localparam int R_PARITY = R_LOOKUP + 5;
  localparam int R_HIT = R_PARITY + 3;
  localparam int R_FORMAT = R_HIT + 2 + HIT_WORDS;
  localparam int R_REGISTERS = R_FORMAT + 2 + FORMAT_WORDS;
  localparam int REGISTERS = R_REGISTERS + 3;

  logic [REGISTERS-1:0] register_clock;
  logic [REGISTERS-1:0] register_condition;
  string                register_name [REGISTERS];
  string                register_clock_name [REGISTERS];
  string                register_condition_name [REGISTERS];
  int                   register_bits [REGISTERS];

  `define ACCESS_PROBE_REGISTER(INDEX, NAME, BITS, CLOCK_NAME, CLOCK, CONDITION_NAME, CONDITION) \
    assign register_clock[INDEX] = CLOCK; \
    assign register_condition[INDEX] = CONDITION; \
    initial begin \
      register_name[INDEX] = NAME; \
      register_bits[INDEX] = BITS; \
      register_clock_name[INDEX] = CLOCK_NAME; \
      register_condition_name[INDEX] = CONDITION_NAME; \
    end

  // Ingress
  `ACCESS_PROBE_REGISTER(R_INGRESS, "u_ingress.skid_data_q/skid_last_q/skid_tag_q/skid_status_q[0]",
    $bits(u_ingress.skid_data_q[0]) + $bits(u_ingress.skid_last_q[0]) + $bits(u_ingress.skid_tag_q[0])
    + $bits(u_ingress.skid_status_q[0]),
    "u_beat_gate", u_ingress.u_beat_gate.enable,
    "skid_pop || (skid_push && skid_count_q - 2'(skid_pop) == 2'd0)",
    u_ingress.skid_pop || (u_ingress.skid_push && (u_ingress.skid_count_q - 2'(u_ingress.skid_pop) == 2'd0)))
  `ACCESS_PROBE_REGISTER(R_INGRESS + 1, "u_ingress.skid_data_q/skid_last_q/skid_tag_q/skid_status_q[1]",
    $bits(u_ingress.skid_data_q[1]) + $bits(u_ingress.skid_last_q[1]) + $bits(u_ingress.skid_tag_q[1])
    + $bits(u_ingress.skid_status_q[1]),
    "u_beat_gate", u_ingress.u_beat_gate.enable,
    "skid_push && skid_count_q - 2'(skid_pop) != 2'd0",
    u_ingress.skid_push && (u_ingress.skid_count_q - 2'(u_ingress.skid_pop) != 2'd0))
  `ACCESS_PROBE_REGISTER(R_INGRESS + 2, "u_ingress.d_data_q/d_last_q/d_tag_q/d_status_q",
    $bits(u_ingress.d_data_q) + $bits(u_ingress.d_last_q) + $bits(u_ingress.d_tag_q) + $bits(u_ingress.d_status_q),
    "u_beat_gate", u_ingress.u_beat_gate.enable, "d_load", u_ingress.d_load)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 3, "u_ingress.crc_q", $bits(u_ingress.crc_q),
    "u_context_gate", u_ingress.u_context_gate.enable, "(d_fire && d_last_q) || data_beat",
    (u_ingress.d_fire && u_ingress.d_last_q) || u_ingress.data_beat)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 4, "u_ingress.sector_tag_q/sector_status_q/sector_slot_q/entry_q",
    $bits(u_ingress.sector_tag_q) + $bits(u_ingress.sector_status_q) + $bits(u_ingress.sector_slot_q)
    + $bits(u_ingress.entry_q),
    "u_context_gate", u_ingress.u_context_gate.enable, "d_fire && first && !notice",
    u_ingress.d_fire && u_ingress.first && !u_ingress.notice)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 5, "u_ingress.coefficient_q/drop_q/member_q/switch_q/deferred_q",
    $bits(u_ingress.coefficient_q) + $bits(u_ingress.drop_q) + $bits(u_ingress.member_q) + $bits(u_ingress.switch_q)
    + $bits(u_ingress.deferred_q),
    "u_context_gate", u_ingress.u_context_gate.enable, "d_fire && first && !notice",
    u_ingress.d_fire && u_ingress.first && !u_ingress.notice)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 6, "u_ingress.track_q/move_*_q/band_*_q",
    $bits(u_ingress.track_q) + $bits(u_ingress.move_pending_q) + $bits(u_ingress.move_track_q)
    + $bits(u_ingress.band_current_valid_q) + $bits(u_ingress.band_current_first_q)
    + $bits(u_ingress.band_current_last_q) + $bits(u_ingress.band_track_q) + $bits(u_ingress.band_open_q)
    + $bits(u_ingress.band_next_valid_q) + $bits(u_ingress.band_next_first_q) + $bits(u_ingress.band_next_last_q),
    "u_band_gate", u_ingress.u_band_gate.enable,
    "(data_start && switching) || move_apply || window_write || band_next_write",
    (u_ingress.data_start && u_ingress.switching) || u_ingress.move_apply || u_ingress.window_write
    || u_ingress.band_next_write)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 7, "u_ingress.accumulated_q", $bits(u_ingress.accumulated_q),
    "u_accumulated_gate", u_ingress.u_accumulated_gate.enable,
    "accumulated_clear, else the bit accumulate_index_q (every gated edge)", 1'b1)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 8, "u_ingress.end_head_q", $bits(u_ingress.end_head_q),
    "u_end_gate", u_ingress.u_end_gate.enable, "end_head_free", u_ingress.end_head_free)
  `ACCESS_PROBE_REGISTER(R_INGRESS + 9, "u_ingress.end_next_q", $bits(u_ingress.end_next_q),
    "u_end_gate", u_ingress.u_end_gate.enable,
    "(end_head_free && end_next_valid_q) || (!end_head_free && end_load)",
    (u_ingress.end_head_free && u_ingress.end_next_valid_q) || (!u_ingress.end_head_free && u_ingress.end_load))
  `ACCESS_PROBE_REGISTER(R_INGRESS + 10, "u_ingress.cancel_beats_q/cancel_coefficient_q",
    $bits(u_ingress.cancel_beats_q) + $bits(u_ingress.cancel_coefficient_q),
    "u_cancel_gate", u_ingress.u_cancel_gate.enable, "data_end && cur_member",
    u_ingress.data_end && u_ingress.cur_member)

  // In-flight table and slot control
  `ACCESS_PROBE_REGISTER(R_INFLIGHT, "u_inflight.retry_q", $bits(u_inflight.retry_q),
    "clk", 1'b1, "allocate_select[e] or close_select[e] of any entry e",
    (|u_inflight.allocate_select) || (|u_inflight.close_select))
  `ACCESS_PROBE_REGISTER(R_SLOT_CONTROL, "u_slot_control.older_q", $bits(u_slot_control.older_q),
    "clk", 1'b1, "complete && complete_good", u_slot_control.complete && u_slot_control.complete_good)

  localparam string STATE_ARMS = {"arm of the present state: take_fill/take_parity/superseded/complete_here/",
                                   "pins_after_unpin == 0/cancel_done/pass_done/format_free"};
  localparam string READ_DATA_LOAD = {"(access_q == ACCESS_IDLE) ? !directory_start && reg_request : ",
                                      "access_q == ACCESS_CAPTURE || (directory_grant && access_write_q)"};

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot_registers
    logic state_load;

    always_comb begin
      case (u_slot_control.state_q[s])
        SLOT_FREE: state_load = u_slot_control.take_fill[s] || u_slot_control.take_parity[s];
        SLOT_FILLING: state_load = u_slot_control.complete_here[s];
        SLOT_VALID: state_load = u_slot_control.take_fill[s] || u_slot_control.take_parity[s]
                                 || u_slot_control.superseded[s];
        SLOT_STALE: state_load = u_slot_control.pins_after_unpin[s] == 4'd0;
        SLOT_CANCEL: state_load = u_slot_control.cancel_done;
        SLOT_SNAPSHOT: state_load = u_slot_control.pass_done;
        default: state_load = u_slot_control.format_free[s];
      endcase
    end

    `ACCESS_PROBE_REGISTER(R_SLOT_CONTROL + 1 + s, $sformatf("u_slot_control.state_q[%0d]", s),
      $bits(u_slot_control.state_q[s]), "clk", 1'b1,
      STATE_ARMS, state_load)

    // Slot bank
    `ACCESS_PROBE_REGISTER(R_PORT + s, $sformatf("u_slot_bank.g_port[%0d].address_q", s),
      $bits(u_slot_bank.g_port[s].address_q), $sformatf("g_port[%0d].u_gate", s), u_slot_bank.g_port[s].u_gate.enable,
      "ingress_here[s] || snapshot_p_here[s] || snapshot_q_here[s] || reader_read[s]",
      u_slot_bank.ingress_here[s] || u_slot_bank.snapshot_p_here[s] || u_slot_bank.snapshot_q_here[s]
      || u_slot_bank.reader_read[s])
    `ACCESS_PROBE_REGISTER(R_PORT + SLOT_COUNT + s, $sformatf("u_slot_bank.g_port[%0d].data_q", s),
      $bits(u_slot_bank.g_port[s].data_q), $sformatf("g_port[%0d].u_gate", s), u_slot_bank.g_port[s].u_gate.enable,
      "ingress_here[s] || snapshot_p_here[s] || snapshot_q_here[s]",
      u_slot_bank.ingress_here[s] || u_slot_bank.snapshot_p_here[s] || u_slot_bank.snapshot_q_here[s])
    `ACCESS_PROBE_REGISTER(R_PORT + 2 * SLOT_COUNT + s, $sformatf("u_slot_bank.g_read[%0d].word_q", s),
      $bits(u_slot_bank.g_read[s].word_q), $sformatf("g_read[%0d].u_gate", s), u_slot_bank.g_read[s].u_gate.enable,
      "none: every gated edge", 1'b1)
  end

  // Lookup unit
  `ACCESS_PROBE_REGISTER(R_LOOKUP, "u_lookup.rewrite_tag_q", $bits(u_lookup.rewrite_tag_q),
    "clk", 1'b1, "rewrite_request", u_lookup.rewrite_request)
  `ACCESS_PROBE_REGISTER(R_LOOKUP + 1, "u_lookup.skid_tag_q/skid_id_q",
    $bits(u_lookup.skid_tag_q) + $bits(u_lookup.skid_id_q),
    "u_skid_gate", u_lookup.u_skid_gate.enable, "accept && (!stage1_free || skid_valid_q)",
    u_lookup.accept && (!u_lookup.stage1_free || u_lookup.skid_valid_q))
  `ACCESS_PROBE_REGISTER(R_LOOKUP + 2, "u_lookup.stage1_tag_q/stage1_id_q",
    $bits(u_lookup.stage1_tag_q) + $bits(u_lookup.stage1_id_q),
    "u_stage1_gate", u_lookup.u_stage1_gate.enable, "stage1_free && (skid_valid_q || accept || rewrite_enter)",
    u_lookup.stage1_free && (u_lookup.skid_valid_q || u_lookup.accept || u_lookup.rewrite_enter))
  `ACCESS_PROBE_REGISTER(R_LOOKUP + 3, "u_lookup.stage2_tag_q/stage2_id_q/stage2_*_q",
    $bits(u_lookup.stage2_rewrite_q) + $bits(u_lookup.stage2_tag_q) + $bits(u_lookup.stage2_id_q)
    + $bits(u_lookup.stage2_inflight_q) + $bits(u_lookup.stage2_flag_q) + $bits(u_lookup.stage2_window_q)
    + $bits(u_lookup.stage2_owner_match_q),
    "u_stage2_gate", u_lookup.u_stage2_gate.enable, "stage1_advance", u_lookup.stage1_advance)
  `ACCESS_PROBE_REGISTER(R_LOOKUP + 4, "u_lookup.response_valid_q/response_id_q/response_status_q",
    $bits(u_lookup.response_valid_q) + $bits(u_lookup.response_id_q) + $bits(u_lookup.response_status_q),
    "u_response_gate", u_lookup.u_response_gate.enable,
    "(response_push && write_place == i) || response_pop for any place i",
    u_lookup.response_push || u_lookup.response_pop)

  // Parity engine
  `ACCESS_PROBE_REGISTER(R_PARITY, "u_parity.cancel_slot_q/cancel_words_q/cancel_coefficient_q",
    $bits(u_parity.cancel_slot_q) + $bits(u_parity.cancel_words_q) + $bits(u_parity.cancel_coefficient_q),
    "u_cancel_gate", u_parity.u_cancel_gate.enable, "cancel_state_q == CANCEL_IDLE",
    u_parity.cancel_state_q == 2'd0)
  `ACCESS_PROBE_REGISTER(R_PARITY + 1, "u_parity.cancel_read_word_q", $bits(u_parity.cancel_read_word_q),
    "u_count_gate", u_parity.u_count_gate.enable,
    "((cancel_state_q == CANCEL_IDLE) && cancel_start) || ((cancel_state_q == CANCEL_READ) && read_valid)",
    ((u_parity.cancel_state_q == 2'd0) && u_parity.cancel_start)
    || ((u_parity.cancel_state_q == 2'd2) && u_parity.read_valid))
  `ACCESS_PROBE_REGISTER(R_PARITY + 2, "u_parity.cancel_arrived_q", $bits(u_parity.cancel_arrived_q),
    "u_count_gate", u_parity.u_count_gate.enable,
    "read_data_valid || ((cancel_state_q == CANCEL_IDLE) && cancel_start)",
    u_parity.read_data_valid || ((u_parity.cancel_state_q == 2'd0) && u_parity.cancel_start))

  // Hit and format egress
  `ACCESS_PROBE_REGISTER(R_HIT, "u_hit_egress.slot_q/tag_q/id_q",
    $bits(u_hit_egress.slot_q) + $bits(u_hit_egress.tag_q) + $bits(u_hit_egress.id_q),
    "u_queue_gate", u_hit_egress.u_queue_gate.enable, "(hit_push && push_index == i) || retire for any entry i",
    u_hit_egress.hit_push || u_hit_egress.retire)
  `ACCESS_PROBE_REGISTER(R_HIT + 1, "u_hit_egress.u_fifo.out_data_q", $bits(u_hit_egress.u_fifo.out_data_q),
    "u_fifo.u_out_gate", u_hit_egress.u_fifo.u_out_gate.enable, "from_storage || bypass",
    u_hit_egress.u_fifo.from_storage || u_hit_egress.u_fifo.bypass)

  for (genvar i = 0; i < HIT_WORDS; i++) begin : g_hit_word_register
    `ACCESS_PROBE_REGISTER(R_HIT + 2 + i, $sformatf("u_hit_egress.u_fifo.g_word[%0d].word_q", i),
      $bits(u_hit_egress.u_fifo.g_word[i].word_q), $sformatf("u_fifo.g_word[%0d].u_gate", i),
      u_hit_egress.u_fifo.g_word[i].u_gate.enable, "store && (write_pointer_q == i)",
      u_hit_egress.u_fifo.store && (int'(u_hit_egress.u_fifo.write_pointer_q) == i))
  end

  `ACCESS_PROBE_REGISTER(R_FORMAT, "u_format_egress.kind_q/slot_q/tag_q",
    $bits(u_format_egress.kind_q) + $bits(u_format_egress.slot_q) + $bits(u_format_egress.tag_q),
    "u_queue_gate", u_format_egress.u_queue_gate.enable, "(push_valid && push_index == i) || retire for any entry i",
    u_format_egress.push_valid || u_format_egress.retire)
  `ACCESS_PROBE_REGISTER(R_FORMAT + 1, "u_format_egress.u_fifo.out_data_q", $bits(u_format_egress.u_fifo.out_data_q),
    "u_fifo.u_out_gate", u_format_egress.u_fifo.u_out_gate.enable, "from_storage || bypass",
    u_format_egress.u_fifo.from_storage || u_format_egress.u_fifo.bypass)

  for (genvar i = 0; i < FORMAT_WORDS; i++) begin : g_format_word_register
    `ACCESS_PROBE_REGISTER(R_FORMAT + 2 + i, $sformatf("u_format_egress.u_fifo.g_word[%0d].word_q", i),
      $bits(u_format_egress.u_fifo.g_word[i].word_q), $sformatf("u_fifo.g_word[%0d].u_gate", i),
      u_format_egress.u_fifo.g_word[i].u_gate.enable, "store && (write_pointer_q == i)",
      u_format_egress.u_fifo.store && (int'(u_format_egress.u_fifo.write_pointer_q) == i))
  end

  // Control registers
  `ACCESS_PROBE_REGISTER(R_REGISTERS, "u_registers.dir_data_q", $bits(u_registers.dir_data_q),
    "u_directory_gate", u_registers.u_directory_gate.enable,
    "access_q == ACCESS_CAPTURE, or a write of REG_DIR_DATA_LOW or REG_DIR_DATA_HIGH",
    (u_registers.access_q == 2'd2) || (u_registers.word_address == REG_DIR_DATA_LOW)
    || (u_registers.word_address == REG_DIR_DATA_HIGH))
  `ACCESS_PROBE_REGISTER(R_REGISTERS + 1, "u_registers.dir_mask_q", $bits(u_registers.dir_mask_q),
    "u_directory_gate", u_registers.u_directory_gate.enable,
    "a write of REG_DIR_MASK_LOW, or the default arm (REG_DIR_MASK_HIGH)",
    (u_registers.access_q != 2'd2) && (u_registers.word_address != REG_DIR_INDEX)
    && (u_registers.word_address != REG_DIR_DATA_LOW) && (u_registers.word_address != REG_DIR_DATA_HIGH))
  `ACCESS_PROBE_REGISTER(R_REGISTERS + 2, "u_registers.read_data_q", $bits(u_registers.read_data_q),
    "u_read_gate", u_registers.u_read_gate.enable,
    READ_DATA_LOAD,
    (u_registers.access_q == 2'd0) ? (!u_registers.directory_start && u_registers.reg_request)
                                   : ((u_registers.access_q == 2'd2)
                                      || (u_registers.directory_grant && u_registers.access_write_q)))

  `undef ACCESS_PROBE_REGISTER

  // FREE-RUNNING REGISTERS
  // Loaded in every cycle, with no condition. The count is of the cycles in which the value is
  // needed, that is used downstream or able to change.
  localparam int FREE = 8;

  logic [FREE-1:0] free_needed;
  string           free_name [FREE];
  string           free_condition_name [FREE];
  int              free_bits [FREE];

  assign free_needed[0] = u_ingress.in_valid_q;
  assign free_needed[1] = u_ingress.write_valid_q;
  assign free_needed[2] = u_ingress.beat_valid_q;
  assign free_needed[3] = u_parity.stage3_valid_q && !u_parity.stage3_direct_q;
  assign free_needed[4] = u_lookup.decided_valid_q;
  assign free_needed[5] = |u_slot_bank.read_data_valid;
  assign free_needed[6] = (|u_slot_control.pin_now) || (|u_slot_control.unpin_hit) || (|u_slot_control.unpin_format);
  assign free_needed[7] = u_inflight.clear_all || u_inflight.release_valid || u_inflight.allocate;

  initial begin
    free_name[0] = "u_ingress.in_data_q/in_last_q/in_tag_q/in_status_q";
    free_bits[0] = $bits(u_ingress.in_data_q) + $bits(u_ingress.in_last_q) + $bits(u_ingress.in_tag_q)
                   + $bits(u_ingress.in_status_q);
    free_condition_name[0] = "in_valid_q";
    free_name[1] = "u_ingress.write_slot_q/write_word_q/write_data_q";
    free_bits[1] = $bits(u_ingress.write_slot_q) + $bits(u_ingress.write_word_q) + $bits(u_ingress.write_data_q);
    free_condition_name[1] = "write_valid_q";
    free_name[2] = "u_ingress.beat_word_q/beat_data_q/beat_coefficient_q/beat_switch_q";
    free_bits[2] = $bits(u_ingress.beat_word_q) + $bits(u_ingress.beat_data_q) + $bits(u_ingress.beat_coefficient_q)
                   + $bits(u_ingress.beat_switch_q);
    free_condition_name[2] = "beat_valid_q";
    free_name[3] = "u_parity.p_sum_q/q_sum_q";
    free_bits[3] = $bits(u_parity.p_sum_q) + $bits(u_parity.q_sum_q);
    free_condition_name[3] = "stage3_valid_q && !stage3_direct_q";
    free_name[4] = "u_lookup.decided_rewrite_q/decided_tag_q/decided_id_q";
    free_bits[4] = $bits(u_lookup.decided_rewrite_q) + $bits(u_lookup.decided_tag_q) + $bits(u_lookup.decided_id_q);
    free_condition_name[4] = "decided_valid_q";
    free_name[5] = "u_slot_bank.read_slot_pipe_q";
    free_bits[5] = $bits(u_slot_bank.read_slot_pipe_q);
    free_condition_name[5] = "read_data_valid of any reader";
    free_name[6] = "u_slot_control.pin_count_q";
    free_bits[6] = $bits(u_slot_control.pin_count_q);
    free_condition_name[6] = "pin_now || unpin_hit || unpin_format of any slot";
    free_name[7] = "u_inflight.valid_q";
    free_bits[7] = $bits(u_inflight.valid_q);
    free_condition_name[7] = "clear_all || release_valid || allocate";
  end

  // COUNTERS
  int macro_reads [MACROS][SPANS];
  int macro_writes [MACROS][SPANS];
  int source_reads [MACROS][SOURCES][SPANS];
  int source_writes [MACROS][SOURCES][SPANS];
  int needed_read_count [MACROS][SPANS];
  int needed_write_count [MACROS][SPANS];
  int event_count [EVENTS][SPANS];
  int gate_cycles [GATES][SPANS];
  int apb_gate_cycles [APB_GATES][SPANS];
  int register_clock_cycles [REGISTERS][SPANS];
  int register_load_cycles [REGISTERS][SPANS];
  int free_needed_cycles [FREE][SPANS];

  always @(posedge clk) begin
    logic [SPANS-1:0] span;
    span = spans_now();
    if (first_edge_ns < 0.0) begin
      first_edge_ns = $realtime;
    end else if (second_edge_ns < 0.0) begin
      second_edge_ns = $realtime;
    end
    last_edge_ns = $realtime;

    for (int k = 0; k < SPANS; k++) begin
      if (span[k]) begin
        cycles[k]++;
        for (int m = 0; m < MACROS; m++) begin
          if (macro_read[m]) begin
            macro_reads[m][k]++;
            source_reads[m][read_source[m]][k]++;
          end
          if (macro_write[m]) begin
            macro_writes[m][k]++;
            source_writes[m][write_source[m]][k]++;
          end
          needed_read_count[m][k] += needed_reads[m];
          needed_write_count[m][k] += needed_writes[m];
        end
        for (int e = 0; e < EVENTS; e++) begin
          event_count[e][k] += event_amount[e];
        end
        for (int g = 0; g < GATES; g++) begin
          gate_cycles[g][k] += int'(gate_enable[g]);
        end
        for (int r = 0; r < REGISTERS; r++) begin
          register_clock_cycles[r][k] += int'(register_clock[r]);
          register_load_cycles[r][k] += int'(register_clock[r] && register_condition[r] && rst_n);
        end
        for (int f = 0; f < FREE; f++) begin
          free_needed_cycles[f][k] += int'(free_needed[f] && rst_n);
        end
      end
    end

    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_source_q[s] <= slot_source[s];
    end
    stage_kind_q[0] <= word_kind;
    stage_kind_q[1] <= stage_kind_q[0];
    stage_kind_q[2] <= stage_kind_q[1];
    rst_n_q <= rst_n;
  end

  always @(posedge apb_clk) begin
    logic [SPANS-1:0] span;
    span = spans_now();
    for (int k = 0; k < SPANS; k++) begin
      if (span[k]) begin
        apb_cycles[k]++;
        for (int g = 0; g < APB_GATES; g++) begin
          apb_gate_cycles[g][k] += int'(apb_gate_enable[g]);
        end
      end
    end
  end

  // TABLE
  int table_file;
  int table_rows;

  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string fraction(int count, int total);
    return (total == 0) ? "-" : $sformatf("%.4f", real'(count) / real'(total));
  endfunction

  function automatic void put(string line);
    $fdisplay(table_file, "%s", line);
  endfunction

  function automatic void row(string line);
    $fdisplay(table_file, "%s", line);
    table_rows++;
  endfunction

  function automatic void write_table();
    int extra_reads [SPANS];
    int extra_writes [SPANS];

    put($sformatf("ACCESS STUDY sector_cache, test=%s seed %0d, clk_core %.3f ns", test_name, seed,
                  second_edge_ns - first_edge_ns));
    put("");

    put("SPANS");
    put($sformatf("%s %12s %12s %16s %12s", left("span", 12), "from_ns", "to_ns", "clk_core_cycles", "pclk_cycles"));
    row($sformatf("%s %12d %12d %16d %12d", left("run", 12), 0, $rtoi(last_edge_ns), cycles[RUN], apb_cycles[RUN]));
    row($sformatf("%s %12d %12d %16d %12d", left("window", 12), windowed ? $rtoi(window_from_ns) : 0,
                  windowed ? $rtoi(window_to_ns) : $rtoi(last_edge_ns), cycles[WINDOW], apb_cycles[WINDOW]));
    put("");

    put("SRAM ACCESSES");
    put($sformatf("%s %10s %10s %10s %10s", left("macro / source", 52), "run_reads", "run_writes", "win_reads",
                  "win_writes"));
    for (int m = 0; m < MACROS; m++) begin
      row($sformatf("%s %10d %10d %10d %10d", left(macro_name[m], 52), macro_reads[m][RUN], macro_writes[m][RUN],
                    macro_reads[m][WINDOW], macro_writes[m][WINDOW]));
      for (int s = 0; s < source_count(m); s++) begin
        row($sformatf("  %s %10d %10d %10d %10d", left(source_name(m, s), 50), source_reads[m][s][RUN],
                      source_writes[m][s][RUN], source_reads[m][s][WINDOW], source_writes[m][s][WINDOW]));
      end
    end
    put("");

    put("WORKLOAD EVENTS");
    put($sformatf("%s %10s %10s", left("event", 52), "run", "window"));
    for (int e = 0; e < EVENTS; e++) begin
      row($sformatf("%s %10d %10d", left(event_name[e], 52), event_count[e][RUN], event_count[e][WINDOW]));
    end
    put("");

    put("ACCESSES THE FUNCTION NEEDS");
    put($sformatf("%s %10s %10s %10s %10s %10s %10s %10s %10s", left("macro", 24), "run_need_r", "run_need_w",
                  "run_xtra_r", "run_xtra_w", "win_need_r", "win_need_w", "win_xtra_r", "win_xtra_w"));
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < SPANS; k++) begin
        extra_reads[k] = macro_reads[m][k] - needed_read_count[m][k];
        extra_writes[k] = macro_writes[m][k] - needed_write_count[m][k];
      end
      row($sformatf("%s %10d %10d %10d %10d %10d %10d %10d %10d", left(macro_name[m], 24),
                    needed_read_count[m][RUN], needed_write_count[m][RUN], extra_reads[RUN], extra_writes[RUN],
                    needed_read_count[m][WINDOW], needed_write_count[m][WINDOW], extra_reads[WINDOW],
                    extra_writes[WINDOW]));
    end
    put("");

    put("CLOCK GATES");
    put($sformatf("%s %s %s %6s %10s %9s %10s %9s", left("gate", 44), left("module", 18), left("clock", 8), "flops",
                  "run_on", "run_frac", "win_on", "win_frac"));
    for (int g = 0; g < GATES; g++) begin
      row($sformatf("%s %s %s %6d %10d %9s %10d %9s", left(gate_name[g], 44), left(gate_unit[g], 18),
                    left("clk_core", 8), gate_flops[g], gate_cycles[g][RUN], fraction(gate_cycles[g][RUN], cycles[RUN]),
                    gate_cycles[g][WINDOW], fraction(gate_cycles[g][WINDOW], cycles[WINDOW])));
    end
    for (int g = 0; g < APB_GATES; g++) begin
`ifdef ACCESS_PROBE_CUT
      // A build with this define leaves out one gate row, for the table check's own test.
      if (g == APB_GATES - 1) begin
        continue;
      end
`endif
      row($sformatf("%s %s %s %6d %10d %9s %10d %9s", left(apb_gate_name[g], 44), left("apb_bridge", 18),
                    left("pclk", 8), apb_gate_flops[g], apb_gate_cycles[g][RUN],
                    fraction(apb_gate_cycles[g][RUN], apb_cycles[RUN]), apb_gate_cycles[g][WINDOW],
                    fraction(apb_gate_cycles[g][WINDOW], apb_cycles[WINDOW])));
    end
    put("");

    put("REGISTER LOADS");
    put($sformatf("%s %5s %s %9s %9s %9s %9s  %s", left("register", 66), "bits", left("clock", 24), "run_load",
                  "run_clock", "win_load", "win_clock", "load condition"));
    for (int r = 0; r < REGISTERS; r++) begin
      row($sformatf("%s %5d %s %9s %9s %9s %9s  %s", left(register_name[r], 66), register_bits[r],
                    left(register_clock_name[r], 24), fraction(register_load_cycles[r][RUN], cycles[RUN]),
                    fraction(register_clock_cycles[r][RUN], cycles[RUN]),
                    fraction(register_load_cycles[r][WINDOW], cycles[WINDOW]),
                    fraction(register_clock_cycles[r][WINDOW], cycles[WINDOW]), register_condition_name[r]));
    end
    put("");

    put("FREE-RUNNING REGISTERS WITHOUT A LOAD CONDITION");
    put($sformatf("%s %5s %s %9s %9s %9s %9s  %s", left("register", 66), "bits", left("clock", 24), "run_need",
                  "run_clock", "win_need", "win_clock", "needed when"));
    for (int f = 0; f < FREE; f++) begin
      row($sformatf("%s %5d %s %9s %9s %9s %9s  %s", left(free_name[f], 66), free_bits[f], left("clk", 24),
                    fraction(free_needed_cycles[f][RUN], cycles[RUN]), fraction(cycles[RUN], cycles[RUN]),
                    fraction(free_needed_cycles[f][WINDOW], cycles[WINDOW]), fraction(cycles[WINDOW], cycles[WINDOW]),
                    free_condition_name[f]));
    end
    put("");

    put($sformatf("END %0d rows", table_rows));
  endfunction

  final begin
    if (table_path != "") begin
      table_file = $fopen(table_path, "w");
      if (table_file == 0) begin
        $display("BENCH FAIL: access probe cannot write %s", table_path);
      end else begin
        table_rows = 0;
        write_table();
        $fclose(table_file);
      end
    end
  end

endmodule

bind sector_cache access_probe #(
  .INFLIGHT_DEPTH(INFLIGHT_DEPTH)
) u_access_probe (
  .clk    (clk),
  .apb_clk(apb_clk),
  .rst_n  (rst_n)
);
