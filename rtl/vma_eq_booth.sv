module vma_eq_booth #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 14,
  parameter int WIDTH = 36,
  parameter bit OFFSET = 1'b0
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0]          multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]            multiplier,
  input  logic                                          negate,
  output logic [MULTIPLIER_WIDTH/2:0][WIDTH-1:0]        rows
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam logic [WIDTH-1:0] ROW_OFFSETS = WIDTH'((((64'd1 << (2 * DIGITS)) - 1) / 3) << MULTIPLICAND_WIDTH);

  logic [MULTIPLIER_WIDTH:0] padded;
  logic [WIDTH-1:0] corrections;

  assign padded = {multiplier, 1'b0};

  // radix-4 digits; a negative digit inverts its row and adds one at the row's weight.
  // each row carries 2^MULTIPLICAND_WIDTH in place of its sign extension, so the rows add
  // up to the product plus ROW_OFFSETS, which the last row removes unless OFFSET is set
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic negative;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] signed_row;
    logic [WIDTH-1:0] offset_row;

    assign window = padded[2*i+2:2*i];
    assign one = window[1] ^ window[0];
    assign two = (window == 3'b100) || (window == 3'b011);
    assign negative = window[2] ^ negate;
    assign magnitude = ({(MULTIPLICAND_WIDTH+1){one}} & {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand})
                     | ({(MULTIPLICAND_WIDTH+1){two}} & {multiplicand, 1'b0});
    assign signed_row = magnitude ^ {(MULTIPLICAND_WIDTH+1){negative}};
    assign offset_row = WIDTH'({~signed_row[MULTIPLICAND_WIDTH], signed_row[MULTIPLICAND_WIDTH-1:0]});
    assign rows[i] = offset_row << (2 * i);
    assign corrections[2*i] = negative;
    assign corrections[2*i+1] = 1'b0;
  end

  assign corrections[WIDTH-1:2*DIGITS] = '0;
  assign rows[DIGITS] = OFFSET ? corrections : corrections | (WIDTH'(0) - ROW_OFFSETS);

endmodule
