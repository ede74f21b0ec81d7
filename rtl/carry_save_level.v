// ----------------------------------------------------------------------------
// carry_save_level.v  One level of 3:2 carry-save compression
// ----------------------------------------------------------------------------

// Rows are packed with row 0 in the low bits. Each group of three rows gives
// a sum row and a carry row, and the one or two rows left over pass through.
// OUTPUT_WIDTH is WIDTH + 1 for exact growth, or WIDTH to drop the top carry
// and keep the sum modulo 2^WIDTH.
module carry_save_level #(
  parameter ROWS         = 3,
  parameter WIDTH        = 8,
  parameter OUTPUT_WIDTH = WIDTH + 1
) (
  input  wire [ROWS*WIDTH-1:0]                       rows_in,
  output wire [(2*(ROWS/3)+ROWS%3)*OUTPUT_WIDTH-1:0] rows_out
);

  localparam GROUPS = ROWS / 3;
  localparam REST   = ROWS % 3;

  genvar group;
  genvar rest;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : compress
      wire [WIDTH-1:0]        a;
      wire [WIDTH-1:0]        b;
      wire [WIDTH-1:0]        c;
      wire [OUTPUT_WIDTH-1:0] sum;
      wire [OUTPUT_WIDTH-1:0] carry;

      assign a = rows_in[(3*group+1)*WIDTH-1 : (3*group)*WIDTH];
      assign b = rows_in[(3*group+2)*WIDTH-1 : (3*group+1)*WIDTH];
      assign c = rows_in[(3*group+3)*WIDTH-1 : (3*group+2)*WIDTH];

      if (OUTPUT_WIDTH > WIDTH) begin : grow
        assign sum   = {1'b0, a ^ b ^ c};
        assign carry = {(a & b) | (a & c) | (b & c), 1'b0};
      end else begin : wrap
        assign sum   = a ^ b ^ c;
        assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      assign rows_out[(2*group+1)*OUTPUT_WIDTH-1 : (2*group)*OUTPUT_WIDTH]   = sum;
      assign rows_out[(2*group+2)*OUTPUT_WIDTH-1 : (2*group+1)*OUTPUT_WIDTH] = carry;
    end

    for (rest = 0; rest < REST; rest = rest + 1) begin : pass
      wire [WIDTH-1:0] row;

      assign row = rows_in[(3*GROUPS+rest+1)*WIDTH-1 : (3*GROUPS+rest)*WIDTH];

      if (OUTPUT_WIDTH > WIDTH) begin : grow
        assign rows_out[(2*GROUPS+rest+1)*OUTPUT_WIDTH-1 : (2*GROUPS+rest)*OUTPUT_WIDTH] = {1'b0, row};
      end else begin : wrap
        assign rows_out[(2*GROUPS+rest+1)*OUTPUT_WIDTH-1 : (2*GROUPS+rest)*OUTPUT_WIDTH] = row;
      end
    end
  endgenerate

endmodule
