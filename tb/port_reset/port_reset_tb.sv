`timescale 1ps/1ps

module port_reset_tb;

  localparam int CFG_PERIOD = 4000;
  localparam int RESET_LEAD = 20;
  localparam int MAX_LOADS = 16;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic compute_rst_n;
  logic port_rst_n;
  logic compute_reset;
  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] acknowledge_data;
  logic [15:0] load_valid;
  logic [7:0] load_addr;
  logic [31:0] load_data;

  // clk at 833 ps, cfg_clk at 4 ns with its first edge off the clk grid
  always begin
    #416 clk = 1'b1;
    #417 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // resets, port and loader as connected in cgra_top
  cgra_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(compute_rst_n)
  );

  cgra_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .async_rst_n(cfg_rst_n),
    .rst_n(port_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!compute_rst_n)
      compute_reset <= 1'b1;
    else
      compute_reset <= 1'b0;
  end

  cgra_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .compute_reset(compute_reset)
  );

  cgra_loader u_loader (
    .clk(clk),
    .rst_n(compute_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .state(4'b0010),
    .kernel_length(5'd1),
    .fill_count(8'd0),
    .sets_taken(32'd0),
    .sets_pushed(32'd0),
    .sample_overflow(1'b0),
    .start(),
    .drain(),
    .stop(),
    .kernel_length_write(),
    .fill_count_write(),
    .sequence_write(),
    .sequence_index(),
    .write_data(),
    .overflow_clear(),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data)
  );

  // tile loads, sampled between clk edges
  int phase = 0;
  int loads [1:2];
  logic [3:0] load_tile [1:2][MAX_LOADS];
  logic [7:0] load_address [1:2][MAX_LOADS];
  logic [31:0] load_word [1:2][MAX_LOADS];

  initial begin
    loads[1] = 0;
    loads[2] = 0;
  end

  always @(negedge clk) begin
    if (phase > 0) begin
      for (int tile = 0; tile < 16; tile++) begin
        if (load_valid[tile] !== 1'b0) begin
          if (loads[phase] < MAX_LOADS) begin
            load_tile[phase][loads[phase]] = 4'(tile);
            load_address[phase][loads[phase]] = load_addr;
            load_word[phase][loads[phase]] = load_data;
          end
          loads[phase]++;
        end
      end
    end
  end

  // reg_ack during cfg_rst_n and for the cut transfer. The interface allows
  // one reg_ack raised on the first cfg_clk edge after cfg_rst_n falls, high
  // for that cycle alone; the transfer then ends as it would have without
  // the reset. Rises are checked on the next falling edge, so that the edge
  // after the fall is known whatever the order of events in its time step.
  logic ack_in_reset = 1'b0;
  logic ack_after_cut = 1'b0;
  logic reset_fell = 1'b0;
  logic edge_seen = 1'b0;
  logic late_ack_taken = 1'b0;
  time edge_after_fall = 0;
  time rise_time = 0;
  int rises = 0;
  logic rise_in_reset = 1'b0;

  always @(posedge cfg_clk) begin
    if (reset_fell && !edge_seen) begin
      edge_after_fall = $time;
      edge_seen = 1'b1;
    end
  end

  always @(posedge reg_ack) begin
    rise_time = $time;
    rises++;
    if (!cfg_rst_n)
      rise_in_reset = 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1 && edge_seen && !late_ack_taken && rises == 1
        && rise_time >= edge_after_fall && $time - edge_after_fall <= CFG_PERIOD / 2) begin
      late_ack_taken = 1'b1;
    end else begin
      if (rise_in_reset || (!cfg_rst_n && reg_ack === 1'b1))
        ack_in_reset = 1'b1;
      if (phase == 2 && reg_ack === 1'b1)
        ack_after_cut = 1'b1;
    end
    rises = 0;
    rise_in_reset = 1'b0;
  end

  function automatic string load_text(int step, int index);
    return $sformatf("tile %0d load 0x%02h = 0x%08h",
                     load_tile[step][index], load_address[step][index], load_word[step][index]);
  endfunction

  string variant;
  string cut;
  string name;
  string reasons;
  bit acknowledged;
  bit cut_reached;

  // Icarus returns an empty string from ?: on strings, so if-else is used here
  task automatic note(string reason);
    if (reasons.len() == 0)
      reasons = reason;
    else
      reasons = {reasons, ", ", reason};
  endtask

  initial begin
    if (!$value$plusargs("variant=%s", variant))
      variant = "unnamed";
    if (!$value$plusargs("cut=%s", cut))
      cut = "start";

    // the start cut keeps the bare variant name, which the bad port's expected lines match
    if (cut == "start")
      name = variant;
    else
      name = {variant, " ", cut};
    reasons = "";
    if (cut != "start" && cut != "finish") begin
      $display("PORT RESET FAIL %s: unknown cut", name);
      $fatal(1);
    end

    // both resets, then the compute side seen out of reset
    repeat (12) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge cfg_clk);

    // first write, TILE[3] 0x12
    phase = 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 16'h1312;
    reg_wdata = 32'haaaaaaaa;
    acknowledged = 1'b0;
    for (int cycle = 0; cycle < 32 && !acknowledged; cycle++) begin
      @(negedge cfg_clk);
      acknowledged = reg_ack === 1'b1;
    end
    reg_req = 1'b0;
    if (!acknowledged)
      note("no reg_ack for the first write");
    repeat (16) @(negedge cfg_clk);

    if (loads[1] != 1)
      note($sformatf("first write made %0d loads", loads[1]));
    else if (load_tile[1][0] != 4'd3 || load_address[1][0] != 8'h12 || load_word[1][0] != 32'haaaaaaaa)
      note({"first write made ", load_text(1, 0)});

    // second write, cut by cfg_rst_n just before the edge that starts or finishes it
    phase = 2;
    reg_addr = 16'h1513;
    reg_wdata = 32'h55555555;
    reg_req = 1'b1;
    cut_reached = 1'b1;

    // finish seen on a falling edge, so the next rising edge is the finish edge
    if (cut == "finish") begin
      cut_reached = 1'b0;
      for (int cycle = 0; cycle < 32 && !cut_reached; cycle++) begin
        @(negedge cfg_clk);
        cut_reached = u_reg_port.finish === 1'b1;
      end
      if (!cut_reached)
        note("no finish edge for the second write");
    end

    // cut, release and run on
    if (cut_reached) begin
      #(CFG_PERIOD / 2 - RESET_LEAD);
      cfg_rst_n = 1'b0;
      reset_fell = 1'b1;

      // the master drops the request mid-cycle while cfg_rst_n is low
      #(CFG_PERIOD / 2);
      reg_req = 1'b0;
      #(4 * CFG_PERIOD - CFG_PERIOD / 2);
      cfg_rst_n = 1'b1;
      #5_000_000;
    end

    for (int index = 0; index < loads[2] && index < MAX_LOADS; index++)
      if (load_tile[2][index] != 4'd5 || load_address[2][index] != 8'h13 || load_word[2][index] != 32'h55555555)
        note(load_text(2, index));
    if (loads[2] > 1)
      note($sformatf("%0d loads after the first write", loads[2]));
    if (ack_in_reset)
      note("reg_ack while cfg_rst_n is low");
    if (ack_after_cut)
      note("reg_ack for the cut transfer");
    if (late_ack_taken && loads[2] != 1)
      note("reg_ack for a transfer not made");

    if (reasons.len() == 0) begin
      $display("PORT RESET PASS %s", name);
      $finish;
    end else begin
      $display("PORT RESET FAIL %s: %s", name, reasons);
      $fatal(1);
    end
  end

  initial begin
    #20_000_000;
    $display("PORT RESET FAIL %s: time limit", name);
    $fatal(1);
  end

endmodule
