// ============================================================================
// tgw_crc16.sv : parallel CRC-16 update over one data word
// ============================================================================
module tgw_crc16
  import tgw_pkg::*;
#(
  parameter int DATA_BITS = 128
) (
  input  logic [15:0]          crc_in,
  input  logic [DATA_BITS-1:0] data,
  output logic [15:0]          crc_out
);

  localparam int INPUT_BITS = DATA_BITS + 16;

  // ---------------------------------------------------------------- parity masks
  // Row r marks the bits of {data, crc_in} whose sum is CRC bit r. Data bit k
  // enters at step k and is followed by DATA_BITS-1-k steps of zero data.
  function automatic logic [15:0][INPUT_BITS-1:0] parity_masks();
    logic [15:0] state;
    parity_masks = '0;

    state = crc16_step(16'h0000, 1'b1);
    for (int k = DATA_BITS - 1; k >= 0; k--) begin
      for (int row = 0; row < 16; row++) begin
        parity_masks[row][16 + k] = state[row];
      end
      state = crc16_step(state, 1'b0);
    end

    for (int column = 0; column < 16; column++) begin
      state = 16'(1) << column;
      for (int k = 0; k < DATA_BITS; k++) begin
        state = crc16_step(state, 1'b0);
      end
      for (int row = 0; row < 16; row++) begin
        parity_masks[row][column] = state[row];
      end
    end
  endfunction

  localparam logic [15:0][INPUT_BITS-1:0] MASKS = parity_masks();

  // ---------------------------------------------------------------- parity trees
  for (genvar row = 0; row < 16; row++) begin : g_row
    assign crc_out[row] = ^({data, crc_in} & MASKS[row]);
  end

endmodule
