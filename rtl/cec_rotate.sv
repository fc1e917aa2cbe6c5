// Two-stage 64-bit rotator

module cec_rotate (
  input  logic        clk,
  input  logic [63:0] data,
  input  logic [5:0]  amount,
  output logic [63:0] result
);

  logic [63:0] by_one;
  logic [63:0] by_two;
  logic [63:0] by_four;
  logic [63:0] first;
  logic [2:0]  amount_high;
  logic [63:0] by_eight;
  logic [63:0] by_sixteen;
  logic [63:0] by_thirty_two;

  // Rotate by the low amount bits
  assign by_one = amount[0] ? {data[62:0], data[63]} : data;
  assign by_two = amount[1] ? {by_one[61:0], by_one[63:62]} : by_one;
  assign by_four = amount[2] ? {by_two[59:0], by_two[63:60]} : by_two;

  // Register stage 1
  always_ff @(posedge clk) begin
    first <= by_four;
    amount_high <= amount[5:3];
  end

  // Rotate by the high amount bits
  assign by_eight = amount_high[0] ? {first[55:0], first[63:56]} : first;
  assign by_sixteen = amount_high[1] ? {by_eight[47:0], by_eight[63:48]} : by_eight;
  assign by_thirty_two = amount_high[2] ? {by_sixteen[31:0], by_sixteen[63:32]} : by_sixteen;

  // Register stage 2
  always_ff @(posedge clk) begin
    result <= by_thirty_two;
  end

endmodule
