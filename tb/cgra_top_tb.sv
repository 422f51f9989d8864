module cgra_top_tb;

  import cgra_pkg::CONTEXTS;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_KERNEL_LENGTH = 16'h0003;
  localparam logic [15:0] ADDRESS_FILL_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_SETS_TAKEN = 16'h0005;
  localparam logic [15:0] ADDRESS_SETS_PUSHED = 16'h0006;
  localparam logic [15:0] ADDRESS_SEQUENCE = 16'h0100;
  localparam logic [15:0] ADDRESS_TILE = 16'h1000;

  localparam logic [31:0] CONTROL_START = 32'h0000_0001;
  localparam logic [31:0] CONTROL_DRAIN = 32'h0000_0002;
  localparam logic [31:0] CONTROL_STOP = 32'h0000_0004;

  localparam logic [3:0] STATE_FLUSH = 4'b0001;
  localparam logic [3:0] STATE_STOPPED = 4'b0010;
  localparam logic [3:0] STATE_RUNNING = 4'b0100;
  localparam logic [3:0] STATE_DRAINING = 4'b1000;
  localparam logic [1:0] FLAGS_NONE = 2'b00;
  localparam logic [1:0] FLAG_LOAD_ERROR = 2'b01;
  localparam logic [1:0] FLAG_SAMPLE_OVERFLOW = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h0001, 8'h00, 8'(CONTEXTS)};

  localparam logic [31:0] SEQUENCE_TAKE = 32'h1;
  localparam logic [31:0] SEQUENCE_PUSH = 32'h2;

  // context word fields and crossbar codes
  localparam int FIELD_EAST_OUT = 4;
  localparam int FIELD_OPERAND_A = 16;
  localparam int FIELD_OPERAND_B = 20;
  localparam int FIELD_OPCODE = 56;
  localparam int FIELD_RF_READ = 63;
  localparam int FIELD_RF_WRITE = 66;
  localparam int FIELD_RF_WRITE_ENABLE = 69;
  localparam int SOURCE_WEST_REGISTER = 4;
  localparam int SOURCE_REGISTER_FILE = 10;
  localparam int OPCODE_ADD = 4;

  localparam int CFG_PERIOD_PS = 4000;
  localparam int RESET_CYCLES = 24;
  localparam int CONFIG_RESET_CYCLES = 4;
  localparam int CREDITS = 16;

  localparam int RESET_COMPUTE = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BOTH = 3;

  localparam int SETUP_LIMIT = 8192;
  localparam int SET_LIMIT = 8192;
  localparam logic [127:0] EMPTY_SET = {4{32'hDEC0_ADDE}};
  localparam logic [47:0] EMPTY_SETUP = 48'hDEC0_ADDE_DEC0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic sample_credit;
  logic [127:0] result_data;
  logic result_valid;
  logic result_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cgra_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_credit(sample_credit),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  string test_name;
  string case_root;
  int seed;
  int clk_period_ps = 833;
  int clk_high_ps = 416;
  int cfg_phase_ps = 1500;
  int cycle = 0;
  int errors = 0;

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[16];
  endfunction

  function automatic logic [127:0] random_set();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // reporting
  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $fatal(1, "bench stopped");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic give_up(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    finish_run();
  endtask

  // clocks
  task automatic run_clk();
    forever begin
      /* verilator lint_off ZERODLY */
      #((clk_period_ps - clk_high_ps) * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      /* verilator lint_on ZERODLY */
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clk();
    /* verilator lint_off ZERODLY */
    #(cfg_phase_ps * 1ps);
    /* verilator lint_on ZERODLY */
    forever begin
      cfg_clk = 1'b1;
      #2000ps;
      cfg_clk = 1'b0;
      #2000ps;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // reset edges seen by each domain
  int reset_posedges = 0;
  int release_posedges = 0;
  int config_reset_posedges = 0;
  realtime last_cfg_posedge = 0.0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_posedges <= reset_posedges + 1;
      release_posedges <= 0;
    end else begin
      reset_posedges <= 0;
      release_posedges <= release_posedges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    last_cfg_posedge <= $realtime;
    if (!cfg_rst_n) begin
      config_reset_posedges <= config_reset_posedges + 1;
    end else begin
      config_reset_posedges <= 0;
    end
  end

  // case vectors
  logic [47:0] setup_words [SETUP_LIMIT];
  logic [127:0] sample_sets [SET_LIMIT];
  logic [127:0] result_sets [SET_LIMIT];
  logic [31:0] case_counts [5];
  string case_name = "none";
  int setup_count = 0;
  int sample_count = 0;
  int result_count = 0;
  int multiply_count = 0;
  int case_kernel_length = 0;

  // stream state
  bit random_inputs = 1'b1;
  bit stream_checks = 1'b0;
  bit garbage_in_reset = 1'b0;
  realtime planned_release = 0.0;
  int credits_returned = 0;
  int sets_received = 0;
  int initial_credits = 0;
  int first_credit_posedge = 0;

  bit sender_enable = 1'b0;
  int sender_skew = 0;
  int sender_delay = 1;
  int sender_idle_percent = 0;
  int sender_credits = 0;
  logic [4:0] credit_pipe = '0;
  int send_index = 0;
  int send_limit = 0;
  int force_sends = 0;
  int send_cycle [SET_LIMIT];

  bit receiver_check = 1'b0;
  bit receiver_constant = 1'b0;
  logic [127:0] constant_set = '0;
  int receive_index = 0;
  int receive_limit = 0;
  int ready_percent = 100;
  bit ready_low = 1'b0;
  int receive_cycle [SET_LIMIT];
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [127:0] previous_data = '0;

  function automatic bit sender_in_reset();
    return !rst_n || release_posedges < 1 + sender_skew;
  endfunction

  function automatic int pending_credits();
    int count;
    count = 0;
    for (int stage = 0; stage <= sender_delay; stage++) begin
      count = count + int'(credit_pipe[stage]);
    end
    return count;
  endfunction

  task automatic credit_step();
    if (!rst_n) begin
      if (reset_posedges >= 2 && sample_credit) begin
        fail("sample_credit high while rst_n is asserted");
      end
      credits_returned = 0;
      sets_received = 0;
      initial_credits = 0;
      return;
    end
    if (sample_credit && sender_in_reset()) begin
      fail($sformatf("credit returned %0d cycles after the rst_n release, before the sender left reset", release_posedges));
    end
    if (initial_credits > 0 && initial_credits < CREDITS && !sample_credit) begin
      fail($sformatf("credits after reset are not one per cycle: %0d returned, then a gap", initial_credits));
      initial_credits = CREDITS;
    end
    if (sample_credit) begin
      credits_returned = credits_returned + 1;
      if (initial_credits == 0) begin
        first_credit_posedge = release_posedges;
        if (release_posedges < 16 || release_posedges > 22) begin
          fail($sformatf("first credit %0d cycles after the rst_n release, expected 16 after the block's release", release_posedges));
        end
      end
      if (initial_credits < CREDITS) begin
        initial_credits = initial_credits + 1;
      end
    end
    if (credits_returned > sets_received + CREDITS) begin
      fail($sformatf("%0d credits returned for %0d sets received since reset", credits_returned, sets_received));
      credits_returned = sets_received + CREDITS;
    end
  endtask

  task automatic sender_step();
    logic garbage;
    sample_valid = 1'b0;
    sample_data = random_set();
    if (sender_in_reset()) begin
      sender_credits = 0;
      credit_pipe = '0;
      garbage = garbage_in_reset && !rst_n && reset_posedges >= 2;
      garbage = garbage && $realtime + 3 * clk_period_ps * 1ps < planned_release;
      if (garbage) begin
        sample_valid = random_bit();
      end
      if (!rst_n) begin
        sender_enable = 1'b0;
        force_sends = 0;
      end
      return;
    end
    if (credit_pipe[sender_delay]) begin
      sender_credits = sender_credits + 1;
    end
    credit_pipe = {credit_pipe[3:0], sample_credit};
    if (force_sends > 0 && send_index < send_limit) begin
      sample_valid = 1'b1;
      sample_data = sample_sets[send_index];
      send_cycle[send_index] = cycle;
      send_index = send_index + 1;
      force_sends = force_sends - 1;
      sets_received = sets_received + 1;
    end else if (sender_enable && send_index < send_limit && sender_credits > 0) begin
      if (random_below(100) >= sender_idle_percent) begin
        sample_valid = 1'b1;
        sample_data = sample_sets[send_index];
        send_cycle[send_index] = cycle;
        send_index = send_index + 1;
        sender_credits = sender_credits - 1;
        sets_received = sets_received + 1;
      end
    end
    if (sender_credits + pending_credits() > CREDITS) begin
      fail($sformatf("sender holds %0d credits", sender_credits + pending_credits()));
      sender_credits = CREDITS - pending_credits();
    end
  endtask

  function automatic string lanes(logic [127:0] set);
    return $sformatf("%08h %08h %08h %08h", set[127:96], set[95:64], set[63:32], set[31:0]);
  endfunction

  task automatic receiver_step();
    if (!rst_n) begin
      if (reset_posedges >= 2 && result_valid) begin
        fail("result_valid high while rst_n is asserted");
      end
      result_ready = random_bit();
      previous_valid = 1'b0;
      receiver_check = 1'b0;
      receiver_constant = 1'b0;
      return;
    end
    if (previous_valid && !previous_ready) begin
      if (!result_valid) begin
        fail("result_valid fell while result_ready was low");
      end else if (result_data !== previous_data) begin
        fail("result_data changed while result_ready was low");
      end
    end
    result_ready = !ready_low && random_below(100) < ready_percent;
    if (result_valid && result_ready) begin
      if (receiver_constant) begin
        if (result_data !== constant_set) begin
          fail($sformatf("result set %0d is %s, expected %s", receive_index, lanes(result_data), lanes(constant_set)));
        end
        receive_index = receive_index + 1;
      end else if (!receiver_check) begin
        fail($sformatf("unexpected result set %s", lanes(result_data)));
      end else if (receive_index >= receive_limit) begin
        fail($sformatf("%s: result set beyond the expected %0d: %s", case_name, receive_limit, lanes(result_data)));
      end else begin
        if (result_data !== result_sets[receive_index]) begin
          fail($sformatf("%s result set %0d is %s, expected %s", case_name, receive_index,
                         lanes(result_data), lanes(result_sets[receive_index])));
        end
        receive_cycle[receive_index] = cycle;
        receive_index = receive_index + 1;
      end
    end
    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;
  endtask

  always @(negedge clk) begin
    if (random_inputs) begin
      sample_valid = random_bit();
      sample_data = random_set();
      result_ready = random_bit();
      scan_en = random_bit();
      scan_in = 9'(random_word());
    end else if (stream_checks) begin
      credit_step();
      sender_step();
      receiver_step();
    end
  end

  // register port
  int transfers_started = 0;
  int acks_seen = 0;
  bit port_checks = 1'b0;
  bit previous_ack = 1'b0;
  bit request_held = 1'b0;

  always @(negedge cfg_clk) begin
    if (port_checks) begin
      if (!cfg_rst_n && config_reset_posedges >= 1 && reg_ack) begin
        fail("reg_ack high while cfg_rst_n is asserted");
      end
      if (reg_ack) begin
        acks_seen = acks_seen + 1;
        if (previous_ack) begin
          fail("reg_ack high for more than one cycle");
        end
        if (acks_seen > transfers_started) begin
          fail("reg_ack without an open transfer");
          acks_seen = transfers_started;
        end
      end
    end
    previous_ack = reg_ack;
  end

  task automatic idle_request();
    logic [31:0] word;
    word = random_word();
    reg_req = 1'b0;
    reg_write = word[0];
    reg_addr = word[31:16];
    reg_wdata = random_word();
  endtask

  // a held request stays high after reg_ack, so the next access must follow at once
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input bit hold, output logic [31:0] read_data);
    int waited;
    if (!request_held) begin
      @(negedge cfg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    transfers_started = transfers_started + 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > 200) begin
        give_up($sformatf("no reg_ack for %s of address %04h", write ? "write" : "read", address));
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    request_held = hold;
    if (!hold) begin
      idle_request();
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic register_write_held(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, 1'b1, unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, 1'b0, data);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  function automatic bit status_valid(logic [31:0] status);
    bit one_hot;
    one_hot = status[3:0] == STATE_FLUSH || status[3:0] == STATE_STOPPED;
    one_hot = one_hot || status[3:0] == STATE_RUNNING || status[3:0] == STATE_DRAINING;
    return one_hot && (status & ~32'h0000_030F) == 32'h0;
  endfunction

  task automatic read_status(output logic [31:0] status);
    register_read(ADDRESS_STATUS, status);
    if (!status_valid(status)) begin
      fail($sformatf("STATUS reads %08h", status));
    end
  endtask

  task automatic wait_state(logic [3:0] state, logic [1:0] flags, int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit) begin
        give_up($sformatf("%s: state %04b not reached in %0d cycles, STATUS %08h", case_name, state, limit, status));
      end
    end while (status[3:0] != state);
    if (status[9:8] != flags) begin
      fail($sformatf("STATUS %08h, expected flags %02b", status, flags));
    end
  endtask

  task automatic expect_state(logic [3:0] state, logic [1:0] flags);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] != state || status[9:8] != flags) begin
      fail($sformatf("STATUS %08h, expected state %04b flags %02b", status, state, flags));
    end
  endtask

  task automatic clear_flags();
    register_write(ADDRESS_STATUS, 32'h0000_0300);
  endtask

  // waits on the compute clock
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_initial_credits();
    int start;
    start = cycle;
    while (initial_credits < CREDITS) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        give_up($sformatf("%0d of %0d credits returned after reset", initial_credits, CREDITS));
      end
    end
    wait_cycles(sender_delay + 2);
    if (sender_credits != CREDITS) begin
      fail($sformatf("sender holds %0d credits after reset, expected %0d", sender_credits, CREDITS));
    end
  endtask

  // resets
  task automatic hold_compute_reset(int length);
    rst_n = 1'b0;
    planned_release = $realtime + length * clk_period_ps * 1ps;
    /* verilator lint_off ZERODLY */
    #(length * clk_period_ps * 1ps);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b1;
  endtask

  task automatic compute_reset(int extra);
    /* verilator lint_off ZERODLY */
    #(random_below(clk_period_ps) * 1ps);
    /* verilator lint_on ZERODLY */
    hold_compute_reset(RESET_CYCLES + extra);
    wait_initial_credits();
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    random_inputs = 1'b0;
    idle_request();
    scan_en = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    wait_cycles(8);
    stream_checks = 1'b1;
    repeat (2) @(negedge cfg_clk);
    planned_release = $realtime + 40 * clk_period_ps * 1ps;
    /* verilator lint_off ZERODLY */
    #(random_below(CFG_PERIOD_PS) * 1ps);
    /* verilator lint_on ZERODLY */
    cfg_rst_n = 1'b1;
    wait_cycles(30);
    /* verilator lint_off ZERODLY */
    #(random_below(clk_period_ps) * 1ps);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b1;
    transfers_started = 0;
    acks_seen = 0;
    port_checks = 1'b1;
    wait_initial_credits();
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
  endtask

  // bench-built kernels
  function automatic logic [69:0] set_field(logic [69:0] word, int low, int width, int value);
    logic [69:0] mask;
    mask = ((70'd1 << width) - 70'd1) << low;
    return (word & ~mask) | ((70'(value) << low) & mask);
  endfunction

  function automatic logic [15:0] tile_address(int tile, int local_address);
    return ADDRESS_TILE + 16'(256 * tile + local_address);
  endfunction

  task automatic load_context_held(int tile, int index, logic [69:0] word);
    register_write_held(tile_address(tile, index), word[31:0]);
    register_write_held(tile_address(tile, 64 + index), word[63:32]);
    register_write_held(tile_address(tile, 128 + index), {26'h0, word[69:64]});
  endtask

  task automatic clear_sequence();
    for (int index = 0; index < CONTEXTS - 1; index++) begin
      register_write_held(ADDRESS_SEQUENCE + 16'(index), 32'h0);
    end
    register_write(ADDRESS_SEQUENCE + 16'(CONTEXTS - 1), 32'h0);
  endtask

  // every tile passes its west input to its east output, four slots from take to push
  task automatic load_pass_kernel();
    logic [69:0] word;
    word = set_field(70'h0, FIELD_EAST_OUT, 4, SOURCE_WEST_REGISTER);
    for (int tile = 0; tile < 16; tile++) begin
      load_context_held(tile, 0, word);
    end
    register_write_held(ADDRESS_SEQUENCE, SEQUENCE_TAKE | SEQUENCE_PUSH);
    register_write_held(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_write(ADDRESS_FILL_COUNT, 32'd4);
  endtask

  task automatic prepare_pass_case(int sets);
    case_name = "pass";
    sample_count = sets;
    result_count = sets;
    multiply_count = 0;
    case_kernel_length = 1;
    for (int index = 0; index < sets; index++) begin
      sample_sets[index] = random_set();
      result_sets[index] = sample_sets[index];
    end
  endtask

  // the east tiles drive register-file entry rf_read on east_out
  function automatic logic [69:0] probe_word(int entry);
    logic [69:0] word;
    word = set_field(70'h0, FIELD_EAST_OUT, 4, SOURCE_REGISTER_FILE);
    return set_field(word, FIELD_RF_READ, 3, entry);
  endfunction

  // vectors
  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    for (int index = 0; index < 5; index++) begin
      case_counts[index] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    if (case_counts[4] == 32'hFFFF_FFFF) begin
      give_up($sformatf("case %s: %s/counts.hex is missing or short", name, folder));
    end
    setup_count = int'(case_counts[0]);
    sample_count = int'(case_counts[1]);
    result_count = int'(case_counts[2]);
    multiply_count = int'(case_counts[3]);
    case_kernel_length = int'(case_counts[4]);
    if (setup_count < 1 || setup_count > SETUP_LIMIT || sample_count > SET_LIMIT || result_count > SET_LIMIT) begin
      give_up($sformatf("case %s: counts %0d %0d %0d out of the bench's range", name, setup_count, sample_count, result_count));
    end
    if (case_kernel_length < 1 || case_kernel_length > CONTEXTS) begin
      give_up($sformatf("case %s: KERNEL_LENGTH %0d does not fit CONTEXTS %0d", name, case_kernel_length, CONTEXTS));
    end
    setup_words[setup_count - 1] = EMPTY_SETUP;
    $readmemh({folder, "/setup.hex"}, setup_words);
    if (setup_words[setup_count - 1] == EMPTY_SETUP) begin
      give_up($sformatf("case %s: setup.hex is missing or shorter than %0d lines", name, setup_count));
    end
    if (sample_count > 0) begin
      sample_sets[sample_count - 1] = EMPTY_SET;
      $readmemh({folder, "/samples.hex"}, sample_sets);
      if (sample_sets[sample_count - 1] == EMPTY_SET) begin
        give_up($sformatf("case %s: samples.hex is missing or shorter than %0d lines", name, sample_count));
      end
    end
    if (result_count > 0) begin
      result_sets[result_count - 1] = EMPTY_SET;
      $readmemh({folder, "/results.hex"}, result_sets);
      if (result_sets[result_count - 1] == EMPTY_SET) begin
        give_up($sformatf("case %s: results.hex is missing or shorter than %0d lines", name, result_count));
      end
    end
  endtask

  task automatic write_setup_held();
    for (int index = 0; index < setup_count; index++) begin
      register_write_held(setup_words[index][47:32], setup_words[index][31:0]);
    end
  endtask

  // case runs
  int midstream_config_reset = -1;
  int case_start_cycle = 0;
  int case_end_cycle = 0;
  real sample_rate = 0.0;
  real result_rate = 0.0;

  task automatic start_streams();
    send_index = 0;
    send_limit = sample_count;
    sender_enable = 1'b1;
    receive_index = 0;
    receive_limit = result_count;
    receiver_constant = 1'b0;
    receiver_check = 1'b1;
  endtask

  task automatic wait_sent();
    int start;
    start = cycle;
    while (send_index < send_limit) begin
      @(negedge clk);
      if (midstream_config_reset >= 0 && receive_index >= midstream_config_reset) begin
        midstream_config_reset = -1;
        config_reset_in_stream();
      end
      if (cycle - start > 200 + 40 * sample_count) begin
        give_up($sformatf("%s: %0d of %0d sample sets sent", case_name, send_index, send_limit));
      end
    end
  endtask

  task automatic wait_received(int count);
    int start;
    start = cycle;
    while (receive_index < count) begin
      @(negedge clk);
      if (cycle - start > 400 + 40 * count) begin
        give_up($sformatf("%s: %0d of %0d result sets received", case_name, receive_index, count));
      end
    end
  endtask

  task automatic check_set_counters(int taken, int pushed);
    register_expect(ADDRESS_SETS_TAKEN, 32'(taken));
    register_expect(ADDRESS_SETS_PUSHED, 32'(pushed));
  endtask

  task automatic drain_case();
    wait_sent();
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);
    wait_state(STATE_STOPPED, FLAGS_NONE, 2000 + 40 * sample_count);
    wait_received(result_count);
    case_end_cycle = receive_index > 0 ? receive_cycle[receive_index - 1] : cycle;
    wait_cycles(24);
    if (receive_index != result_count) begin
      fail($sformatf("%s: %0d result sets, expected %0d", case_name, receive_index, result_count));
    end
    check_set_counters(sample_count, result_count);
    sender_enable = 1'b0;
    receiver_check = 1'b0;
  endtask

  task automatic run_case(string name, bit after_reset);
    load_case(name);
    if (!after_reset) begin
      clear_sequence();
    end
    start_streams();
    write_setup_held();
    register_write(ADDRESS_CONTROL, CONTROL_START);
    case_start_cycle = cycle;
    drain_case();
    $display("case %s: %0d setup writes, %0d sample sets, %0d result sets, cycles %0d to %0d",
             name, setup_count, sample_count, result_count, case_start_cycle, case_end_cycle);
  endtask

  task automatic run_pass_case(int sets);
    prepare_pass_case(sets);
    load_pass_kernel();
    start_streams();
    register_write(ADDRESS_CONTROL, CONTROL_START);
    case_start_cycle = cycle;
    drain_case();
  endtask

  // steady window from the first result set to the last sample set
  task automatic measure_rates(int minimum_window);
    int first;
    int last;
    int samples_inside;
    int results_inside;
    first = receive_cycle[0];
    last = send_cycle[sample_count - 1];
    samples_inside = 0;
    results_inside = 0;
    for (int index = 0; index < sample_count; index++) begin
      if (send_cycle[index] >= first && send_cycle[index] <= last) begin
        samples_inside = samples_inside + 1;
      end
    end
    for (int index = 0; index < result_count; index++) begin
      if (receive_cycle[index] >= first && receive_cycle[index] <= last) begin
        results_inside = results_inside + 1;
      end
    end
    if (result_count == 0 || last - first + 1 < minimum_window) begin
      sample_rate = 0.0;
      result_rate = 0.0;
      fail($sformatf("%s: steady window of %0d cycles is shorter than %0d", case_name, last - first + 1, minimum_window));
      return;
    end
    sample_rate = real'(samples_inside) / real'(last - first + 1);
    result_rate = real'(results_inside) / real'(last - first + 1);
    $display("%s: steady window %0d cycles, %0d sample sets and %0d result sets", case_name,
             last - first + 1, samples_inside, results_inside);
  endtask

  task automatic expect_full_rate();
    measure_rates(16);
    if (sample_rate < 1.0 || result_rate < 1.0) begin
      fail($sformatf("%s: %0.3f sample sets and %0.3f result sets per cycle, expected 1", case_name, sample_rate, result_rate));
    end
  endtask

  // stop in mid-run, then take the leftover sets with a kernel that has no push
  task automatic stop_case(string name, int stop_after, bit stall_first);
    logic [31:0] taken;
    logic [31:0] pushed;
    load_case(name);
    clear_sequence();
    start_streams();
    write_setup_held();
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_received(stop_after);
    if (stall_first) begin
      sender_enable = 1'b0;
      wait_cycles(40);
    end
    register_write(ADDRESS_CONTROL, CONTROL_STOP);
    sender_enable = 1'b0;
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    register_read(ADDRESS_SETS_TAKEN, taken);
    register_read(ADDRESS_SETS_PUSHED, pushed);
    if (int'(taken) > send_index || int'(pushed) > result_count) begin
      fail($sformatf("%s: SETS_TAKEN %0d and SETS_PUSHED %0d after STOP, %0d sets sent", name, taken, pushed, send_index));
    end
    wait_received(int'(pushed));
    wait_cycles(24);
    if (receive_index != int'(pushed)) begin
      fail($sformatf("%s: %0d result sets after STOP, SETS_PUSHED %0d", name, receive_index, pushed));
    end
    $display("case %s stopped after %0d result sets, %0d sets taken, %0d sent", name, receive_index, taken, send_index);
    sender_enable = 1'b0;
    receiver_check = 1'b0;
    take_leftovers(send_index - int'(taken));
  endtask

  task automatic take_leftovers(int leftover);
    register_write_held(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_write_held(ADDRESS_FILL_COUNT, 32'd0);
    register_write_held(ADDRESS_SEQUENCE, SEQUENCE_TAKE);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_cycles(40);
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    check_set_counters(leftover, 0);
    register_write(ADDRESS_SEQUENCE, 32'h0);
  endtask

  // reset in the middle of a register transfer
  bit cut_completed;
  bit cut_acknowledged;
  logic [31:0] cut_rdata;
  realtime cut_ack_delay;
  logic [31:0] served_rdata;
  bit served_in_reset;

  task automatic reset_in_transfer(int kind, int offset, bit write, logic [15:0] address, logic [31:0] data,
                                   bit request_in_reset, bit config_last, logic [15:0] served_address);
    realtime assert_time;
    realtime compute_release;
    bit served_raised;
    bit served_done;
    int guard;
    int edges_since;

    cut_completed = 1'b0;
    cut_acknowledged = 1'b0;
    cut_rdata = 32'h0;
    cut_ack_delay = 0.0;
    served_rdata = 32'h0;
    served_in_reset = 1'b0;
    served_raised = 1'b0;
    served_done = 1'b0;
    if (request_held) begin
      give_up("reset_in_transfer entered with a held request");
    end

    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    transfers_started = transfers_started + 1;
    for (int count = 0; count < offset; count++) begin
      @(negedge cfg_clk);
      if (reg_ack && !cut_completed) begin
        cut_completed = 1'b1;
        cut_rdata = reg_rdata;
        idle_request();
      end
    end
    /* verilator lint_off ZERODLY */
    #(random_below(CFG_PERIOD_PS) * 1ps);
    /* verilator lint_on ZERODLY */
    assert_time = $realtime;
    compute_release = assert_time + RESET_CYCLES * clk_period_ps * 1ps;
    if ((kind & RESET_CONFIG) != 0) begin
      cfg_rst_n = 1'b0;
      idle_request();
    end

    fork
      begin
        if ((kind & RESET_COMPUTE) != 0) begin
          hold_compute_reset(RESET_CYCLES);
        end
      end
      begin
        if ((kind & RESET_CONFIG) != 0) begin
          if (config_last) begin
            /* verilator lint_off ZERODLY */
            #(RESET_CYCLES * clk_period_ps * 1ps + random_below(2 * CFG_PERIOD_PS) * 1ps);
            /* verilator lint_on ZERODLY */
          end else begin
            #(CONFIG_RESET_CYCLES * CFG_PERIOD_PS * 1ps);
          end
          cfg_rst_n = 1'b1;
        end
      end
      begin
        guard = 0;
        edges_since = 0;
        while (!served_done) begin
          @(negedge cfg_clk);
          guard = guard + 1;
          if (last_cfg_posedge > assert_time) begin
            edges_since = edges_since + 1;
          end
          if (guard > 300) begin
            give_up($sformatf("reset kind %0d at offset %0d: served access not acknowledged", kind, offset));
          end
          if (reg_ack) begin
            if (served_raised) begin
              served_done = 1'b1;
              served_rdata = reg_rdata;
              if (served_in_reset && $realtime < compute_release) begin
                fail($sformatf("access raised during rst_n acknowledged before the reset ended (offset %0d)", offset));
              end
              idle_request();
            end else if (last_cfg_posedge < assert_time && !cut_completed) begin
              cut_completed = 1'b1;
              cut_rdata = reg_rdata;
              idle_request();
            end else if ((kind & RESET_CONFIG) != 0) begin
              fail($sformatf("reg_ack for a transfer cut by cfg_rst_n (reset kind %0d, offset %0d)", kind, offset));
            end else if (cut_completed || cut_acknowledged) begin
              fail($sformatf("second reg_ack after rst_n (offset %0d)", offset));
            end else begin
              cut_acknowledged = 1'b1;
              cut_rdata = reg_rdata;
              cut_ack_delay = $realtime - assert_time;
              idle_request();
            end
          end
          if (!served_raised) begin
            if (kind == RESET_COMPUTE && !cut_completed && !cut_acknowledged && rst_n) begin
              give_up($sformatf("transfer open at rst_n not acknowledged during the reset (offset %0d)", offset));
            end
            if (rst_n && cfg_rst_n) begin
              served_raised = 1'b1;
            end
            // the port learns of the compute reset through a synchronizer, so a request raised earlier may be cut
            if (kind == RESET_COMPUTE && request_in_reset && !rst_n && edges_since >= 3 && (cut_completed || cut_acknowledged)) begin
              served_raised = 1'b1;
              served_in_reset = 1'b1;
            end
            if (served_raised) begin
              reg_req = 1'b1;
              reg_write = 1'b0;
              reg_addr = served_address;
              reg_wdata = random_word();
              transfers_started = transfers_started + 1;
            end
          end
        end
      end
    join

    // the acknowledge monitor runs on the same falling edge, so resynchronize after it
    @(posedge cfg_clk);
    acks_seen = transfers_started;
  endtask

  // cfg_rst_n alone while the streams run and a STATUS read is open
  task automatic config_reset_in_stream();
    reset_in_transfer(RESET_CONFIG, 1 + random_below(8), 1'b0, ADDRESS_STATUS, 32'h0, 1'b0, 1'b0, ADDRESS_ID);
    if (served_rdata !== ID_VALUE) begin
      fail($sformatf("first access after cfg_rst_n reads ID %08h", served_rdata));
    end
    $display("cfg_rst_n in mid-stream after %0d result sets, transfer %s", receive_index,
             cut_completed ? "completed before the reset" : "cut");
  endtask

  // steady-state multiplies per sample set, read from the kernel's own context and
  // sequence words, so that the fill and drain slots do not count
  function automatic real kernel_multiplies_per_set();
    bit multiplies [16][32];
    bit takes [32];
    int length;
    int total;
    int taken;
    logic [15:0] address;
    logic [31:0] data;
    length = case_counts[4];
    foreach (multiplies[tile, slot]) begin
      multiplies[tile][slot] = 1'b0;
    end
    foreach (takes[slot]) begin
      takes[slot] = 1'b0;
    end
    for (int index = 0; index < setup_count; index++) begin
      address = setup_words[index][47:32];
      data = setup_words[index][31:0];
      if (address[15:12] == 4'h1 && address[7:6] == 2'd1) begin
        multiplies[address[11:8]][address[4:0]] = data[27:24] inside {4'd1, 4'd2, 4'd3};
      end
      if (address[15:8] == 8'h01) begin
        takes[address[4:0]] = data[0];
      end
    end
    total = 0;
    taken = 0;
    for (int slot = 0; slot < length; slot++) begin
      taken += takes[slot];
      for (int tile = 0; tile < 16; tile++) begin
        total += multiplies[tile][slot];
      end
    end
    return taken == 0 ? 0.0 : real'(total) / real'(taken);
  endfunction

  // tests
  task automatic test_workload();
    real multiplies_per_set;
    power_up();
    sender_delay = 3;
    run_case("workload", 1'b1);
    measure_rates(32);
    multiplies_per_set = kernel_multiplies_per_set();
    $display("FIGURE samples_per_cycle %0.3f", 4.0 * sample_rate);
    $display("FIGURE results_per_cycle %0.3f", 4.0 * result_rate);
    $display("FIGURE macs_per_cycle %0.3f", multiplies_per_set * sample_rate);
    $display("FIGURE cycles %0d", case_end_cycle - case_start_cycle);
    if (4.0 * sample_rate < 4.0) begin
      fail("samples_per_cycle below 4");
    end
    if (4.0 * result_rate < 4.0) begin
      fail("results_per_cycle below 4");
    end
    if (multiplies_per_set * sample_rate < 16.0) begin
      fail("macs_per_cycle below 16");
    end
  endtask

  task automatic test_backpressure();
    power_up();
    sender_delay = 3;
    sender_idle_percent = 30;
    ready_percent = 60;
    load_case("interleave_6");
    start_streams();
    write_setup_held();
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_received(result_count / 4);
    ready_low = 1'b1;
    wait_cycles(150);
    expect_state(STATE_RUNNING, FLAGS_NONE);
    ready_low = 1'b0;
    wait_received(result_count / 2);
    sender_enable = 1'b0;
    wait_cycles(150);
    sender_enable = 1'b1;
    sender_delay = random_below(4);
    sender_idle_percent = 50;
    ready_percent = 40;
    drain_case();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [4];
    logic [31:0] other [4];
    int entry;
    int next_entry;
    logic [15:0] unlisted [10];

    power_up();

    // reset values and read-only registers
    register_expect(ADDRESS_ID, ID_VALUE);
    expect_state(STATE_STOPPED, FLAGS_NONE);
    register_expect(ADDRESS_CONTROL, 32'h0);
    register_expect(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_expect(ADDRESS_FILL_COUNT, 32'd0);
    check_set_counters(0, 0);
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_SETS_TAKEN, 32'h1234_5678);
    register_write(ADDRESS_SETS_PUSHED, 32'h1234_5678);
    register_expect(ADDRESS_ID, ID_VALUE);
    check_set_counters(0, 0);

    // unlisted addresses
    unlisted = '{16'h0007, 16'h0008, 16'h00FF, 16'h0100 + 16'(CONTEXTS), 16'h01FF, 16'h0200, 16'h0FFF,
                 16'h2000, 16'h8000, 16'hFFFF};
    foreach (unlisted[index]) begin
      register_write(unlisted[index], random_word());
      register_expect(unlisted[index], 32'h0);
    end
    expect_state(STATE_STOPPED, FLAGS_NONE);

    // kernel registers
    for (int length = 1; length <= CONTEXTS; length++) begin
      register_write(ADDRESS_KERNEL_LENGTH, 32'(length));
      register_expect(ADDRESS_KERNEL_LENGTH, 32'(length));
    end
    register_write(ADDRESS_KERNEL_LENGTH, 32'd0);
    register_expect(ADDRESS_KERNEL_LENGTH, 32'(CONTEXTS));
    expect_state(STATE_STOPPED, FLAG_LOAD_ERROR);
    register_write(ADDRESS_STATUS, 32'h0000_000F);
    expect_state(STATE_STOPPED, FLAG_LOAD_ERROR);
    register_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_state(STATE_STOPPED, FLAGS_NONE);
    if (CONTEXTS < 31) begin
      register_write(ADDRESS_KERNEL_LENGTH, 32'(CONTEXTS + 1));
      register_expect(ADDRESS_KERNEL_LENGTH, 32'(CONTEXTS));
      expect_state(STATE_STOPPED, FLAG_LOAD_ERROR);
      register_write(ADDRESS_STATUS, 32'h0000_0100);
    end
    foreach (values[index]) begin
      values[index] = 32'(random_below(256));
    end
    values[0] = 32'hFF;
    foreach (values[index]) begin
      register_write(ADDRESS_FILL_COUNT, values[index]);
      register_expect(ADDRESS_FILL_COUNT, values[index]);
    end
    expect_state(STATE_STOPPED, FLAGS_NONE);

    // probe kernel: east tiles push a register-file entry every cycle
    entry = random_below(7);
    next_entry = (entry + 1 + random_below(6)) % 8;
    foreach (values[row]) begin
      values[row] = random_word();
      other[row] = random_word();
    end
    for (int row = 0; row < 4; row++) begin
      register_write_held(tile_address(4 * row + 3, 192 + entry), values[row]);
      register_write_held(tile_address(4 * row + 3, 192 + next_entry), other[row]);
      register_write_held(tile_address(4 * row + 3, 224 + entry), ~values[row]);
      load_context_held(4 * row + 3, 0, probe_word(entry));
    end

    // reads of tile space, with random write data on the port, load nothing
    for (int row = 0; row < 4; row++) begin
      register_read(tile_address(4 * row + 3, 192 + entry), data);
      register_read(tile_address(4 * row + 3, 64), data);
    end
    expect_state(STATE_STOPPED, FLAGS_NONE);

    register_write_held(ADDRESS_SEQUENCE, SEQUENCE_PUSH);
    register_write_held(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_write_held(ADDRESS_FILL_COUNT, 32'd0);
    constant_set = {values[3], values[2], values[1], values[0]};
    receive_index = 0;
    receiver_constant = 1'b1;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    expect_state(STATE_RUNNING, FLAGS_NONE);
    wait_received(8);

    // loads while running are acknowledged without effect
    register_write(ADDRESS_KERNEL_LENGTH, 32'd3);
    expect_state(STATE_RUNNING, FLAG_LOAD_ERROR);
    register_expect(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_state(STATE_RUNNING, FLAGS_NONE);
    register_write(ADDRESS_FILL_COUNT, 32'd7);
    register_write(ADDRESS_SEQUENCE, 32'h0);
    register_write(tile_address(3, 192 + entry), ~values[0]);
    load_context_held(7, 0, probe_word(next_entry));
    register_write(ADDRESS_CONTROL, 32'h0);
    expect_state(STATE_RUNNING, FLAG_LOAD_ERROR);
    register_expect(ADDRESS_FILL_COUNT, 32'd0);
    register_write(ADDRESS_STATUS, 32'h0000_0100);

    // loads while the array is stalled by the result stream
    ready_low = 1'b1;
    wait_cycles(40);
    register_read(ADDRESS_SETS_PUSHED, data);
    register_write(tile_address(15, 192 + entry), ~values[3]);
    register_write(ADDRESS_SEQUENCE, 32'h0);
    expect_state(STATE_RUNNING, FLAG_LOAD_ERROR);
    register_expect(ADDRESS_SETS_PUSHED, data);
    register_write(ADDRESS_STATUS, 32'h0000_0100);
    ready_low = 1'b0;
    wait_received(receive_index + 40);

    // control writes with several bits: the highest of STOP, DRAIN and START
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN | CONTROL_START);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    register_read(ADDRESS_SETS_PUSHED, data);
    wait_received(int'(data));
    wait_cycles(24);
    if (receive_index != int'(data)) begin
      fail($sformatf("probe kernel: %0d result sets, SETS_PUSHED %0d", receive_index, data));
    end
    receiver_constant = 1'b0;
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN | CONTROL_START);
    wait_cycles(20);
    expect_state(STATE_STOPPED, FLAGS_NONE);
    receiver_constant = 1'b1;
    receive_index = 0;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_received(4);
    register_write(ADDRESS_CONTROL, CONTROL_STOP | CONTROL_DRAIN | CONTROL_START);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    wait_cycles(40);
    receiver_constant = 1'b0;

    // a drain with every push masked leaves DRAINING only after FILL_COUNT push slots
    register_write_held(ADDRESS_FILL_COUNT, 32'd200);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);
    expect_state(STATE_DRAINING, FLAGS_NONE);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    check_set_counters(0, 0);

    // loads in STOPPED take effect, and a START right after the last load sees them
    foreach (values[row]) begin
      values[row] = random_word();
    end
    for (int row = 0; row < 4; row++) begin
      register_write_held(tile_address(4 * row + 3, 192 + next_entry), values[row]);
    end
    register_write_held(ADDRESS_FILL_COUNT, 32'd0);
    for (int row = 0; row < 4; row++) begin
      load_context_held(4 * row + 3, 0, probe_word(next_entry));
    end
    constant_set = {values[3], values[2], values[1], values[0]};
    receive_index = 0;
    receiver_constant = 1'b1;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_received(16);
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    wait_cycles(40);
    receiver_constant = 1'b0;

    // a set sent without a credit into a full FIFO is dropped
    prepare_pass_case(CREDITS + 3);
    result_count = CREDITS;
    load_pass_kernel();
    start_streams();
    wait_cycles(40);
    force_sends = 3;
    wait_cycles(20);
    expect_state(STATE_STOPPED, FLAG_SAMPLE_OVERFLOW);
    register_write(ADDRESS_STATUS, 32'h0000_0200);
    expect_state(STATE_STOPPED, FLAGS_NONE);
    sample_count = CREDITS;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    drain_case();
  endtask

  task automatic test_reset_alone();
    power_up();
    sender_delay = random_below(4);

    // rst_n alone in mid-stream, with a STATUS read open
    prepare_pass_case(600);
    load_pass_kernel();
    start_streams();
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_received(60 + random_below(100));
    garbage_in_reset = 1'b1;
    reset_in_transfer(RESET_COMPUTE, random_below(8), 1'b0, ADDRESS_STATUS, 32'h0, 1'b0, 1'b0, ADDRESS_STATUS);
    garbage_in_reset = 1'b0;
    if (cut_acknowledged && cut_ack_delay > 3 * CFG_PERIOD_PS * 1ps && cut_rdata !== 32'h0) begin
      fail($sformatf("read cut by rst_n returned %08h", cut_rdata));
    end
    if (served_rdata[3:0] != STATE_FLUSH && served_rdata[3:0] != STATE_STOPPED) begin
      fail($sformatf("STATUS %08h in the first access after rst_n", served_rdata));
    end
    $display("rst_n in mid-stream after %0d result sets, first credit %0d cycles after release",
             receive_index, first_credit_posedge);
    wait_initial_credits();
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    register_expect(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_expect(ADDRESS_FILL_COUNT, 32'd0);
    wait_cycles(40);

    // reload, full rate at depth 1, and cfg_rst_n alone in mid-stream
    midstream_config_reset = 80 + random_below(80);
    run_case("workload_depth1", 1'b1);
    expect_full_rate();
  endtask

  int sweep_length = 1;

  // each reset kind in every cycle of a transfer, and the outcome of the cut transfer
  task automatic sweep_step(int kind, int offset, int transfer);
    logic [31:0] status;
    int new_length;
    bit compute;
    compute = (kind & RESET_COMPUTE) != 0;
    new_length = 2 + (sweep_length + random_below(CONTEXTS - 2)) % (CONTEXTS - 1);
    if (new_length == sweep_length) begin
      new_length = sweep_length == CONTEXTS ? 2 : sweep_length + 1;
    end
    garbage_in_reset = 1'b1;
    case (transfer)
      0: begin
        reset_in_transfer(kind, offset, 1'b1, ADDRESS_KERNEL_LENGTH, 32'(new_length),
                          offset[0], offset[1], ADDRESS_KERNEL_LENGTH);
        if (compute && served_rdata !== 32'd1 && served_rdata !== 32'(new_length)) begin
          fail($sformatf("KERNEL_LENGTH %0d after a write of %0d cut by reset kind %0d at offset %0d",
                         served_rdata, new_length, kind, offset));
        end
        if (!compute && served_rdata !== 32'(sweep_length) && served_rdata !== 32'(new_length)) begin
          fail($sformatf("KERNEL_LENGTH %0d after a write of %0d over %0d cut by cfg_rst_n at offset %0d",
                         served_rdata, new_length, sweep_length, offset));
        end
        sweep_length = int'(served_rdata);
      end
      1: begin
        reset_in_transfer(kind, offset, 1'b1, ADDRESS_CONTROL, CONTROL_START,
                          offset[0], offset[1], ADDRESS_STATUS);
        if (compute && served_rdata[3:0] != STATE_FLUSH && served_rdata[3:0] != STATE_STOPPED) begin
          fail($sformatf("STATUS %08h after a START cut by reset kind %0d at offset %0d", served_rdata, kind, offset));
        end
        if (!compute && served_rdata[3:0] != STATE_STOPPED && served_rdata[3:0] != STATE_RUNNING) begin
          fail($sformatf("STATUS %08h after a START cut by cfg_rst_n at offset %0d", served_rdata, offset));
        end
        if (served_rdata[3:0] == STATE_RUNNING) begin
          register_write(ADDRESS_CONTROL, CONTROL_STOP);
        end
        if (compute) begin
          sweep_length = 1;
        end
      end
      default: begin
        reset_in_transfer(kind, offset, 1'b0, ADDRESS_ID, 32'h0, offset[0], offset[1], ADDRESS_ID);
        if (served_rdata !== ID_VALUE) begin
          fail($sformatf("ID reads %08h in the first access after reset kind %0d at offset %0d", served_rdata, kind, offset));
        end
        if (cut_completed && cut_rdata !== ID_VALUE) begin
          fail($sformatf("ID read completed before reset kind %0d returned %08h", kind, cut_rdata));
        end
        if (cut_acknowledged && cut_rdata !== 32'h0 && (cut_rdata !== ID_VALUE || cut_ack_delay > 3 * CFG_PERIOD_PS * 1ps)) begin
          fail($sformatf("ID read cut by rst_n at offset %0d returned %08h", offset, cut_rdata));
        end
        if (compute) begin
          sweep_length = 1;
        end
      end
    endcase
    garbage_in_reset = 1'b0;
    if (compute) begin
      wait_initial_credits();
    end
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    wait_cycles(24);
    read_status(status);
    if (status[3:0] != STATE_STOPPED || status[9:8] != FLAGS_NONE) begin
      fail($sformatf("STATUS %08h some time after reset kind %0d at offset %0d", status, kind, offset));
    end
  endtask

  task automatic test_reset_sweep();
    int transfer;
    int kind;

    // random inputs from time zero, then both resets at their minimum lengths
    repeat (40 + random_below(40)) begin
      @(negedge cfg_clk);
      reg_req = random_bit();
      reg_write = random_bit();
      reg_addr = 16'(random_word());
      reg_wdata = random_word();
      if (random_below(4) == 0) begin
        rst_n = random_bit();
      end
      if (random_below(4) == 0) begin
        cfg_rst_n = random_bit();
      end
    end
    idle_request();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    /* verilator lint_off ZERODLY */
    #(random_below(CFG_PERIOD_PS) * 1ps);
    /* verilator lint_on ZERODLY */
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    random_inputs = 1'b0;
    stream_checks = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      hold_compute_reset(RESET_CYCLES);
      begin
        #(CONFIG_RESET_CYCLES * CFG_PERIOD_PS * 1ps);
        cfg_rst_n = 1'b1;
      end
    join
    transfers_started = 0;
    acks_seen = 0;
    port_checks = 1'b1;
    register_expect(ADDRESS_ID, ID_VALUE);
    wait_initial_credits();
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    register_expect(ADDRESS_KERNEL_LENGTH, 32'd1);
    register_expect(ADDRESS_FILL_COUNT, 32'd0);

    // kind, cycle of the transfer and transfer type
    sweep_length = 1;
    for (int offset = 0; offset <= 7; offset++) begin
      for (int step = 0; step < 9; step++) begin
        kind = 1 + step % 3;
        transfer = (step / 3 + offset) % 3;
        sweep_step(kind, offset, transfer);
      end
    end

    // the array still works
    run_pass_case(64);
    expect_full_rate();
  endtask

  task automatic test_kernels();
    power_up();
    sender_delay = random_below(4);
    run_case("arith", 1'b1);
    run_case("bypass", 1'b0);
  endtask

  task automatic test_interleave();
    power_up();
    sender_delay = random_below(4);
    run_case("interleave_24", 1'b1);
  endtask

  // a DRAIN takes the sets that wait unclaimed when it is performed and none that
  // the sender goes on to send, which stay for the next kernel
  task automatic drain_with_late_sets();
    logic [31:0] taken;
    logic [31:0] pushed;
    int sent_at_request;
    int sent_at_ack;

    // the result stream holds the array until the sample FIFO is full
    prepare_pass_case(400);
    case_name = "late_sets";
    load_pass_kernel();
    sender_idle_percent = 0;
    start_streams();
    ready_low = 1'b1;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_cycles(60);
    sent_at_request = send_index;
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);
    sent_at_ack = send_index;
    ready_low = 1'b0;
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    sender_enable = 1'b0;
    register_read(ADDRESS_SETS_TAKEN, taken);
    register_read(ADDRESS_SETS_PUSHED, pushed);
    $display("late_sets: %0d sets sent before DRAIN, %0d by its reg_ack, %0d taken, %0d sent in all",
             sent_at_request, sent_at_ack, taken, send_index);
    if (int'(taken) < sent_at_request || int'(taken) > sent_at_ack) begin
      fail($sformatf("late_sets: SETS_TAKEN %0d, expected the %0d to %0d sets sent before DRAIN", taken, sent_at_request, sent_at_ack));
    end
    if (pushed != taken) begin
      fail($sformatf("late_sets: SETS_PUSHED %0d, SETS_TAKEN %0d", pushed, taken));
    end
    if (send_index <= sent_at_ack) begin
      fail("late_sets: no set was sent after DRAIN");
    end
    wait_received(int'(pushed));
    wait_cycles(24);
    if (receive_index != int'(pushed)) begin
      fail($sformatf("late_sets: %0d result sets, SETS_PUSHED %0d", receive_index, pushed));
    end
    receiver_check = 1'b0;
    take_leftovers(send_index - int'(taken));
  endtask

  // sum_pairs writes the register file from the PE, regfile_fir loads its coefficients there
  task automatic test_restart();
    power_up();
    sender_delay = random_below(4);
    run_case("sum_pairs", 1'b1);
    load_case("regfile_fir");
    stop_case("regfile_fir", result_count / 2, 1'b1);
    run_case("drain_short", 1'b0);
    drain_with_late_sets();
  endtask

  // every tile on one programme, with stalls from both streams
  task automatic test_tiles();
    power_up();
    sender_delay = random_below(4);
    sender_idle_percent = 65;
    ready_percent = 35;
    run_case("tiles", 1'b1);
  endtask

  // rf-writing operations frozen by a stall, then STOP, then a kernel whose coefficients sit in those entries
  task automatic scribble_register_file();
    logic [7:0] loaded [16];
    int targets [4];
    int found;
    logic [15:0] address;
    logic [69:0] word;
    load_case("regfile_fir");
    foreach (loaded[tile]) begin
      loaded[tile] = 8'h0;
    end
    for (int index = 0; index < setup_count; index++) begin
      address = setup_words[index][47:32];
      if (address[15:12] == 4'h1 && address[7:6] == 2'b11 && !address[5]) begin
        loaded[address[11:8]][address[2:0]] = 1'b1;
      end
    end
    for (int tile = 0; tile < 16; tile++) begin
      if (loaded[tile] == 8'h0) begin
        continue;
      end
      found = 0;
      for (int entry = 0; entry < 7 && found < 4; entry++) begin
        if (loaded[tile][entry]) begin
          targets[found] = entry;
          found = found + 1;
        end
      end
      for (int index = found; index < 4; index++) begin
        targets[index] = found > 0 ? targets[index % found] : 6;
      end
      register_write_held(tile_address(tile, 192 + 7), 32'h7FFF_8000);
      for (int index = 0; index < 4; index++) begin
        word = set_field(70'h0, FIELD_OPCODE, 4, OPCODE_ADD);
        word = set_field(word, FIELD_OPERAND_A, 4, SOURCE_REGISTER_FILE);
        word = set_field(word, FIELD_RF_READ, 3, 7);
        word = set_field(word, FIELD_RF_WRITE, 3, targets[index]);
        word = set_field(word, FIELD_RF_WRITE_ENABLE, 1, 1);
        load_context_held(tile, index, word);
      end
    end
    for (int index = 0; index < 4; index++) begin
      register_write_held(ADDRESS_SEQUENCE + 16'(index), 32'h0);
    end
    register_write_held(ADDRESS_SEQUENCE + 16'd4, SEQUENCE_TAKE);
    register_write_held(ADDRESS_KERNEL_LENGTH, 32'd5);
    register_write_held(ADDRESS_FILL_COUNT, 32'd0);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_cycles(30);
    expect_state(STATE_RUNNING, FLAGS_NONE);
    register_write(ADDRESS_CONTROL, CONTROL_STOP);
    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    check_set_counters(0, 0);
    register_write(ADDRESS_SEQUENCE + 16'd4, 32'h0);
  endtask

  task automatic test_stale();
    power_up();
    sender_delay = random_below(4);
    scribble_register_file();
    run_case("regfile_fir", 1'b0);
  endtask

  task automatic test_credit_skew();
    int skews [3];
    power_up();
    sender_delay = 3;
    skews = '{12, 0, 1 + random_below(11)};
    foreach (skews[index]) begin
      sender_skew = skews[index];
      /* verilator lint_off ZERODLY */
      #(random_below(clk_period_ps) * 1ps);
      /* verilator lint_on ZERODLY */
      hold_compute_reset(RESET_CYCLES + random_below(8));
      wait_initial_credits();
      $display("sender released %0d cycles after the block, first credit %0d cycles after rst_n release",
               sender_skew, first_credit_posedge);
      wait_state(STATE_STOPPED, FLAGS_NONE, 400);
      run_pass_case(120);
      expect_full_rate();
    end
    sender_skew = 0;
  endtask

  // A STATUS read raised at a fixed cfg_clk edge is performed at a fixed clk edge,
  // while the drain that it races ends one cycle earlier on each pass. The read
  // therefore shows FLUSH on exactly as many passes as FLUSH has cycles.
  task automatic drain_against_read(int offset, output logic [3:0] state);
    logic [31:0] status;
    int raise_edges;
    longint now_ps;
    longint sample_ps;
    longint phase_ps;
    longint first_edge_ps;
    longint release_ps;

    prepare_pass_case(CREDITS);
    case_name = "flush_race";
    start_streams();
    ready_low = 1'b1;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    wait_cycles(40);
    register_write(ADDRESS_CONTROL, CONTROL_DRAIN);

    // $realtime comes back in whole ns here, so take the falling cfg_clk edge nearest to it
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5)) - longint'(cfg_phase_ps + CFG_PERIOD_PS / 2);
    now_ps = (now_ps + longint'(CFG_PERIOD_PS / 2)) / longint'(CFG_PERIOD_PS) * longint'(CFG_PERIOD_PS);
    now_ps = now_ps + longint'(cfg_phase_ps + CFG_PERIOD_PS / 2);

    // skip a cfg_clk edge that falls on a clk edge, whose order in the simulator is arbitrary
    first_edge_ps = longint'(clk_period_ps - clk_high_ps);
    raise_edges = 16;
    do begin
      raise_edges = raise_edges + 1;
      sample_ps = now_ps + longint'(raise_edges * CFG_PERIOD_PS + CFG_PERIOD_PS / 2);
      phase_ps = (sample_ps - first_edge_ps) % longint'(clk_period_ps);
    end while (phase_ps < 20 || phase_ps > longint'(clk_period_ps - 20));
    release_ps = sample_ps - phase_ps + longint'((offset + 1) * clk_period_ps - clk_high_ps - 50);
    if (release_ps <= now_ps) begin
      give_up($sformatf("flush_race: offset %0d lies before the DRAIN", offset));
    end

    fork
      begin
        /* verilator lint_off ZERODLY */
        #((release_ps - now_ps) * 1ps);
        /* verilator lint_on ZERODLY */
        ready_low = 1'b0;
      end
      begin
        repeat (raise_edges - 1) @(negedge cfg_clk);
        read_status(status);
      end
    join
    state = status[3:0];

    wait_state(STATE_STOPPED, FLAGS_NONE, 400);
    wait_received(CREDITS);
    wait_cycles(8);
    if (receive_index != CREDITS) begin
      fail($sformatf("flush_race: %0d result sets, expected %0d", receive_index, CREDITS));
    end
    check_set_counters(CREDITS, CREDITS);
  endtask

  task automatic flush_sweep();
    logic [3:0] state;
    int draining_reads;
    int flush_reads;
    int stopped_reads;
    int offset;

    load_pass_kernel();
    draining_reads = 0;
    flush_reads = 0;
    stopped_reads = 0;
    offset = 0;
    while (stopped_reads < 3) begin
      drain_against_read(offset, state);
      case (state)
        STATE_DRAINING: begin
          if (flush_reads > 0 || stopped_reads > 0) begin
            fail($sformatf("flush_race: DRAINING at offset %0d after FLUSH or STOPPED", offset));
          end
          draining_reads = draining_reads + 1;
        end
        STATE_FLUSH: begin
          if (stopped_reads > 0) begin
            fail($sformatf("flush_race: FLUSH at offset %0d after STOPPED", offset));
          end
          flush_reads = flush_reads + 1;
        end
        STATE_STOPPED: begin
          stopped_reads = stopped_reads + 1;
        end
        default: begin
          fail($sformatf("flush_race: state %04b at offset %0d", state, offset));
        end
      endcase
      if (draining_reads == 0) begin
        give_up($sformatf("flush_race: the first read, at offset %0d, found the drain over", offset));
      end
      offset = offset - 1;
      if (offset < -60) begin
        give_up("flush_race: STOPPED not read within 60 offsets");
      end
    end
    $display("flush_race: DRAINING in %0d reads, FLUSH in %0d, then STOPPED", draining_reads, flush_reads);
    if (flush_reads != 16) begin
      fail($sformatf("flush_race: FLUSH read on %0d consecutive offsets, expected 16 cycles", flush_reads));
    end
    sender_enable = 1'b0;
    receiver_check = 1'b0;
  endtask

  // a route-through register loaded in one context, a MAC writing the register file,
  // then the FLUSH length after a drain
  task automatic test_hold_flush();
    power_up();
    sender_delay = random_below(4);
    run_case("hold_write", 1'b1);
    flush_sweep();
  endtask

  // watchdog
  task automatic watchdog(int limit_us);
    repeat (limit_us) #1us;
    give_up($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
  endtask

  initial begin
    int period_fs;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    random_state = random_state ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    repeat (4) begin
      void'(random_word());
    end
    period_fs = $rtoi(period_ns * 1.0e6 + 0.5);
    clk_period_ps = (period_fs + 500) / 1000;
    clk_high_ps = clk_period_ps / 2;
    do begin
      cfg_phase_ps = 100 + random_below(CFG_PERIOD_PS - 200);
    end while ((cfg_phase_ps - (clk_period_ps - clk_high_ps)) % clk_period_ps == 0);
    $display("test %s seed %0d, clk %0d ps, cfg_clk %0d ps from %0d ps, CONTEXTS %0d",
             test_name, seed, clk_period_ps, CFG_PERIOD_PS, cfg_phase_ps, CONTEXTS);
    fork
      run_clk();
      run_cfg_clk();
      watchdog(test_name == "workload" || test_name == "backpressure" || test_name == "stale" ? 400 : 250);
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_alone": test_reset_alone();
      "reset_sweep": test_reset_sweep();
      "kernels": test_kernels();
      "interleave": test_interleave();
      "restart": test_restart();
      "stale": test_stale();
      "credit_skew": test_credit_skew();
      "tiles": test_tiles();
      "hold_flush": test_hold_flush();
      default: give_up($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(40);
    finish_run();
  end

endmodule
