module cgra_pe_accumulate (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             addend_clk,
  input  logic [2:0]       read_index,
  input  logic             accumulate,
  input  logic             preset,
  input  logic [31:0]      preset_word,
  input  logic [1:0][39:0] product_sum,
  input  logic [1:0][39:0] product_carry,
  input  logic             write_enable,
  input  logic [2:0]       write_index,
  output logic [31:0]      rounded
);

  localparam logic [39:0] HALF = 40'h00_0000_4000;
  localparam logic [14:0] TIE = 15'h4000;

  logic [7:0][1:0][39:0] contents;
  logic [1:0][39:0] stored;
  logic [1:0][39:0] held;
  logic [1:0][39:0] total;
  logic [1:0][39:0] addend;
  logic forward;

  // accumulator entries
  for (genvar e = 0; e < 8; e++) begin : entry
    logic entry_clk;
    logic [1:0][39:0] value;

    cgra_clock_gate gate (
      .clk(clk),
      .enable(write_enable && write_index == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= total;

    assign contents[e] = value;
  end

  // addend, read one stage early
  assign stored = contents[read_index];

  for (genvar p = 0; p < 2; p++) begin : preset_part
    always_comb begin
      if (accumulate)
        held[p] = stored[p];
      else if (preset)
        held[p] = {{9{preset_word[16*p+15]}}, preset_word[16*p +: 16], 15'd0};
      else
        held[p] = '0;
    end
  end

  // a MAC behind a multiply on its own entry takes the new sum, not the stale entry
  assign forward = accumulate && write_enable && read_index == write_index;

  always_ff @(posedge addend_clk)
    addend <= forward ? total : held;

  // accumulate and round
  for (genvar p = 0; p < 2; p++) begin : part
    logic [39:0] merged_sum;
    logic [39:0] merged_carry;
    logic [39:0] raised_sum;
    logic [39:0] raised_carry;
    // only the carry of raised bits 14:0 is used, the tie is found from the total
    // verilator lint_off UNUSEDSIGNAL
    logic [30:0] raised_low;
    // verilator lint_on UNUSEDSIGNAL
    logic raised_carry30;
    logic [9:0] upper_half;
    logic [8:0] upper_either;
    logic [8:0] upper_both;
    logic fits_without_carry;
    logic fits_with_carry;
    logic fits;
    logic [14:0] low_half;
    logic [13:0] low_carry;
    logic tie;
    logic [15:0] nearest;

    cgra_compressor #(.WIDTH(40)) merge (
      .first(addend[p]),
      .second(product_sum[p]),
      .third(product_carry[p]),
      .sum(merged_sum),
      .carry(merged_carry)
    );

    cgra_prefix_adder #(.WIDTH(40)) total_adder (
      .first(merged_sum),
      .second(merged_carry),
      .carry_in(1'b0),
      .sum(total[p])
    );

    // compound adder, raised is the total plus one half result lsb
    cgra_compressor #(.WIDTH(40)) raise (
      .first(merged_sum),
      .second(merged_carry),
      .third(HALF),
      .sum(raised_sum),
      .carry(raised_carry)
    );

    cgra_prefix_adder #(.WIDTH(31)) raised_adder (
      .first({1'b0, raised_sum[29:0]}),
      .second({1'b0, raised_carry[29:0]}),
      .carry_in(1'b0),
      .sum(raised_low)
    );

    assign raised_carry30 = raised_low[30];

    // bits 39:30 of the raised sum all equal, tested for both carries into bit 30 without adding
    assign upper_half = raised_sum[39:30] ^ raised_carry[39:30];
    assign upper_either = raised_sum[38:30] | raised_carry[38:30];
    assign upper_both = raised_sum[38:30] & raised_carry[38:30];
    assign fits_without_carry = upper_half == {upper_either, 1'b0} || ~upper_half == {upper_both, 1'b0};
    assign fits_with_carry = upper_half == {upper_either, 1'b1} || ~upper_half == {upper_both, 1'b1};
    assign fits = raised_carry30 ? fits_with_carry : fits_without_carry;

    // round half to even, the tie is bits 14:0 of the total equal to 0x4000, tested without adding
    assign low_half = merged_sum[14:0] ^ merged_carry[14:0];
    assign low_carry = (merged_sum[13:0] & merged_carry[13:0]) | (low_half[13:0] & ~TIE[13:0]);
    assign tie = (low_half ^ TIE) == {low_carry, 1'b0};
    assign nearest = {upper_half[0] ^ raised_carry30, raised_low[29:16], raised_low[15] & ~tie};

    // the sign of the total is the sign of the rounded value whenever it saturates
    assign rounded[16*p +: 16] = fits ? nearest : {total[p][39], {15{~total[p][39]}}};
  end

endmodule
