// CRC-32 (IEEE 802.3, reflected) over one 512-bit beat, split into a data term and a state step.
module esu_slice_crc
  import esu_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  input  logic [31:0]          state,
  output logic [31:0]          data_term,
  output logic [31:0]          state_step
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // One bit time with a zero data bit
  function automatic logic [31:0] shift_zero(input logic [31:0] value);
    return value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
  endfunction

  // Row i holds the data bits that feed bit i of the term.
  // A lone one at data bit j leaves POLY after its own bit time and then shifts through 511 - j zero bits.
  function automatic logic [32*DATA_BITS-1:0] term_rows();
    logic [32*DATA_BITS-1:0] rows;
    logic [31:0]             value;
    value = POLY;
    for (int j = DATA_BITS - 1; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        rows[i*DATA_BITS + j] = value[i];
      end
      value = shift_zero(value);
    end
    return rows;
  endfunction

  // Row i holds the state bits that feed bit i after 512 zero bits
  function automatic logic [32*32-1:0] step_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      value;
    for (int k = 0; k < 32; k++) begin
      value = 32'd1 << k;
      for (int n = 0; n < DATA_BITS; n++) begin
        value = shift_zero(value);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i*32 + k] = value[i];
      end
    end
    return rows;
  endfunction

  // Rows are kept flat, row i at bits i*width upward
  localparam logic [32*DATA_BITS-1:0] TERM_ROWS = term_rows();
  localparam logic [32*32-1:0] STEP_ROWS = step_rows();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(data & TERM_ROWS[i*DATA_BITS +: DATA_BITS]);
      state_step[i] = ^(state & STEP_ROWS[i*32 +: 32]);
    end
  end

endmodule
