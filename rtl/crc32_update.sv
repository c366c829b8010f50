// Reflected CRC-32 register update over one to eight bytes of a word.
module crc32_update (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  byte_count,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int INPUTS = 96;             // {data, crc_in}

  // Bytes are taken from data[7:0] upward, as they arrive on the wire
  function automatic logic [31:0] serial_update(input logic [31:0] crc, input logic [63:0] value, input int bytes);
    logic [31:0] register_value;
    register_value = crc;
    for (int byte_index = 0; byte_index < bytes; byte_index++) begin
      register_value = register_value ^ {24'd0, value[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        register_value = register_value[0] ? (register_value >> 1) ^ POLYNOMIAL : register_value >> 1;
      end
    end
    return register_value;
  endfunction

  // The update is linear, so each output bit is the XOR of a fixed set of inputs. The sets are
  // found by passing each input bit alone through the serial update, which keeps the logic flat.
  typedef logic [7:0][31:0][INPUTS-1:0] mask_table_t;

  function automatic mask_table_t update_masks();
    mask_table_t       masks;
    logic [INPUTS-1:0] unit;
    logic [31:0]       response;
    for (int bytes = 1; bytes <= 8; bytes++) begin
      for (int output_index = 0; output_index < 32; output_index++) begin
        masks[bytes-1][output_index] = '0;
      end
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        unit = '0;
        unit[input_index] = 1'b1;
        response = serial_update(unit[31:0], unit[95:32], bytes);
        for (int output_index = 0; output_index < 32; output_index++) begin
          masks[bytes-1][output_index][input_index] = response[output_index];
        end
      end
    end
    return masks;
  endfunction

  localparam mask_table_t MASKS = update_masks();

  logic [INPUTS-1:0] update_inputs;

  assign update_inputs = {data, crc_in};

  always_comb begin
    crc_out = crc_in;
    for (int bytes = 1; bytes <= 8; bytes++) begin
      if (byte_count == 4'(bytes)) begin
        for (int output_index = 0; output_index < 32; output_index++) begin
          crc_out[output_index] = ^(MASKS[bytes-1][output_index] & update_inputs);
        end
      end
    end
  end

endmodule
