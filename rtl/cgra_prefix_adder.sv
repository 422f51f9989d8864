module cgra_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half;
  logic [WIDTH-2:0] carry;

  assign half = first ^ second;

  // kogge-stone carry tree, carry_in folded into bit 0
  always_comb begin
    logic [WIDTH-2:0] group_generate;
    logic [WIDTH-2:0] group_propagate;
    logic [WIDTH-2:0] next_generate;
    logic [WIDTH-2:0] next_propagate;

    group_generate = first[WIDTH-2:0] & second[WIDTH-2:0];
    group_generate[0] = (first[0] & second[0]) | (half[0] & carry_in);
    group_propagate = half[WIDTH-2:0];
    for (int level = 0; level < LEVELS; level++) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 1 << level; i < WIDTH - 1; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-(1<<level)]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-(1<<level)];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry = group_generate;
  end

  assign sum = half ^ {carry, carry_in};

endmodule
