// Self-checking top-level testbench of the delta prefetcher
module delta_prefetcher_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_DELAY = 0.1;
  localparam real CFG_HALF_PERIOD = 2.5;
  localparam int ACCESS_LIMIT_CYCLES = 64;

  // Register numbers and reset values
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] EPOCH_LENGTH = 8'h01;
  localparam logic [7:0] DEGREE = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] TRAIN_DROPS = 8'h04;
  localparam logic [7:0] ISSUED = 8'h07;
  localparam logic [7:0] PREFETCH_HITS = 8'h08;
  localparam logic [7:0] TRAINING = 8'h0A;
  localparam logic [7:0] FEEDBACK = 8'h40;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_00F1;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0000_03FF;
  localparam logic [31:0] DEGREE_RESET = 32'h0000_2222;
  localparam logic [31:0] TRAINING_RESET = 32'h0000_0000;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trn_valid = 1'b0;
  logic [1:0]  trn_core = '0;
  logic [45:0] trn_line = '0;
  logic        trn_prefetch_hit = 1'b0;
  logic        fb_valid = 1'b0;
  logic [1:0]  fb_core = '0;
  logic [1:0]  fb_source = '0;
  logic [1:0]  fb_outcome = '0;
  logic [1:0]  fb_count = '0;
  logic        pf_valid;
  logic        pf_ready = 1'b1;
  logic [45:0] pf_line;
  logic [1:0]  pf_core;
  logic [1:0]  pf_source;
  logic [1:0]  mem_pressure = '0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  delta_prefetcher dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .trn_valid        (trn_valid),
    .trn_core         (trn_core),
    .trn_line         (trn_line),
    .trn_prefetch_hit (trn_prefetch_hit),
    .fb_valid         (fb_valid),
    .fb_core          (fb_core),
    .fb_source        (fb_source),
    .fb_outcome       (fb_outcome),
    .fb_count         (fb_count),
    .pf_valid         (pf_valid),
    .pf_ready         (pf_ready),
    .pf_line          (pf_line),
    .pf_core          (pf_core),
    .pf_source        (pf_source),
    .mem_pressure     (mem_pressure),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Vector records
  typedef struct {
    logic        rst_n;
    logic        trn_valid;
    logic [1:0]  trn_core;
    logic [45:0] trn_line;
    logic        trn_prefetch_hit;
    logic        fb_valid;
    logic [1:0]  fb_core;
    logic [1:0]  fb_source;
    logic [1:0]  fb_outcome;
    logic [1:0]  fb_count;
    logic        pf_ready;
    logic [1:0]  mem_pressure;
  } stimulus_t;

  typedef struct {
    logic        pf_valid;
    logic [45:0] pf_line;
    logic [1:0]  pf_core;
    logic [1:0]  pf_source;
    int          latency_from;
    int          interval_from;
  } expected_t;

  // A register access, or with cfg_reset a cfg reset alone that lasts data cfg_clk cycles
  typedef struct {
    int          cycle;
    bit          write;
    bit          cfg_reset;
    logic [7:0]  number;
    logic [31:0] data;
  } access_t;

  stimulus_t stimulus[$];
  expected_t expected[$];
  access_t   accesses[$];

  string test_names[$];
  string test_name;
  string cases_dir = "tests/cases";
  real   clk_period = 1.176;
  int    cycle = -1;
  int    watchdog_cycles = 20000;
  bit    failed = 1'b0;
  bit    completed = 1'b0;

  // Verdict
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s%s (cycle %0d, %0.3f ns)", test_name == "" ? "" : {test_name, ": "}, reason, cycle,
               $realtime);
      $finish;
    end
  endtask

  // The verdict is printed once the simulation has stopped. Other processes may still run and fail in the time
  // step of the last check, so only a run that completed with no failure at all passes.
  final
    if (completed && !failed)
      $display("BENCH PASS");

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0)
      fail("bad +period_ns");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cfg_clk starts off the clk edges so that the two drift through every phase.
  initial begin
    #0.37;
    forever #CFG_HALF_PERIOD cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));

  // Request port rules
  int clk_reset_edges = 0;
  bit clk_checks = 1'b0;
  int transfers = 0;

  always @(posedge clk) begin
    clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
    if (clk_checks && pf_valid === 1'b1 && pf_ready === 1'b1)
      transfers++;
  end

  always @(negedge clk) begin
    if (clk_reset_edges >= 3)
      clk_checks = 1'b1;
    if (clk_checks && $isunknown(pf_valid))
      fail("pf_valid is unknown after reset");
    if (clk_checks && pf_valid === 1'b1 && $isunknown({pf_line, pf_core, pf_source}))
      fail("a request field is unknown while pf_valid is high");
    if (clk_reset_edges >= 3 && pf_valid !== 1'b0)
      fail("pf_valid high while the clk domain is in reset");
  end

  request_held: assert property (
    @(posedge clk) disable iff (!rst_n)
      pf_valid && !pf_ready |=> pf_valid && $stable(pf_line) && $stable(pf_core) && $stable(pf_source)
  ) else fail("request changed or withdrawn while pf_ready was low");

  // Register port rules
  int cfg_reset_edges = 0;
  bit cfg_checks = 1'b0;
  logic reg_req_before = 1'b0;
  logic reg_req_before2 = 1'b0;
  logic reg_ack_before = 1'b0;
  int acks_this_request = 0;

  // The acknowledge may trail a falling reg_req by two cfg_clk edges, because the cfg side registers its inputs.
  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= 4)
      cfg_checks = 1'b1;

    if (cfg_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
      if (cfg_reset_edges >= 4 && reg_ack !== 1'b0)
        fail("reg_ack high while the cfg domain is in reset");
      if (reg_ack === 1'b1 && reg_req !== 1'b1 && reg_req_before !== 1'b1 && reg_req_before2 !== 1'b1)
        fail("reg_ack without a request");
      if (reg_ack_before === 1'b1 && reg_ack === 1'b0 && reg_req === 1'b1 && reg_req_before === 1'b1 && cfg_rst_n)
        fail("reg_ack fell while reg_req was held");
      if (reg_req === 1'b1 && reg_req_before !== 1'b1)
        acks_this_request = 0;
      if (reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
        acks_this_request++;
        if (acks_this_request > 1)
          fail("a second reg_ack for one request");
      end
    end

    reg_req_before2 = reg_req_before;
    reg_req_before = reg_req;
    reg_ack_before = reg_ack;
  end

  // Vector files
  function automatic bit is_comment(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#" || text[i] == "/")
        return 1'b1;
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic open_file(input string path, output int fd);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
  endtask

  task automatic read_stimulus(input string path);
    int fd;
    int line_number = 0;
    string text;
    stimulus_t line;

    open_file(path, fd);
    while ($fgets(text, fd) != 0) begin
      line_number++;
      if (is_comment(text))
        continue;
      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h", line.rst_n, line.trn_valid, line.trn_core,
                  line.trn_line, line.trn_prefetch_hit, line.fb_valid, line.fb_core, line.fb_source,
                  line.fb_outcome, line.fb_count, line.pf_ready, line.mem_pressure) != 12)
        fail($sformatf("%s line %0d: expected 12 fields", path, line_number));
      stimulus.push_back(line);
    end
    $fclose(fd);
  endtask

  function automatic int decimal_or_none(string text);
    return (text == "-") ? -1 : text.atoi();
  endfunction

  task automatic read_expected(input string path);
    int fd;
    int line_number = 0;
    string text;
    string field[6];
    expected_t line;

    open_file(path, fd);
    while ($fgets(text, fd) != 0) begin
      line_number++;
      if (is_comment(text))
        continue;
      if ($sscanf(text, "%s %s %s %s %s %s", field[0], field[1], field[2], field[3], field[4], field[5]) != 6)
        fail($sformatf("%s line %0d: expected 6 fields", path, line_number));
      line.pf_valid = '0;
      line.pf_line = '0;
      line.pf_core = '0;
      line.pf_source = '0;
      void'($sscanf(field[0], "%h", line.pf_valid));
      if (line.pf_valid === 1'b1) begin
        void'($sscanf(field[1], "%h", line.pf_line));
        void'($sscanf(field[2], "%h", line.pf_core));
        void'($sscanf(field[3], "%h", line.pf_source));
      end
      line.latency_from = decimal_or_none(field[4]);
      line.interval_from = decimal_or_none(field[5]);
      expected.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic read_accesses(input string path);
    int fd;
    int line_number = 0;
    string text;
    string operation;
    access_t access;

    open_file(path, fd);
    while ($fgets(text, fd) != 0) begin
      line_number++;
      if (is_comment(text))
        continue;
      if ($sscanf(text, "%d %s %h %h", access.cycle, operation, access.number, access.data) != 4
          || (operation != "W" && operation != "R" && operation != "C"))
        fail($sformatf("%s line %0d: expected cycle, W, R or C, number and data", path, line_number));
      access.write = (operation == "W");
      access.cfg_reset = (operation == "C");
      accesses.push_back(access);
    end
    $fclose(fd);
  endtask

  // Input drive
  task automatic drive_line(input stimulus_t line);
    rst_n = line.rst_n;
    trn_valid = line.trn_valid;
    trn_core = line.trn_core;
    trn_line = line.trn_line;
    trn_prefetch_hit = line.trn_prefetch_hit;
    fb_valid = line.fb_valid;
    fb_core = line.fb_core;
    fb_source = line.fb_source;
    fb_outcome = line.fb_outcome;
    fb_count = line.fb_count;
    pf_ready = line.pf_ready;
    mem_pressure = line.mem_pressure;
  endtask

  task automatic quiet_inputs();
    trn_valid = 1'b0;
    fb_valid = 1'b0;
    pf_ready = 1'b1;
    mem_pressure = '0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_DELAY;
  endtask

  // Request compare and figures
  int request_start[$];
  int worst_latency = -1;
  int worst_interval = -1;
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;

  // A request starts in the cycle it first shows, or right after a transfer when the next one follows at once.
  task automatic check_line(input int n);
    expected_t line = expected[n];
    int start = -1;

    if (pf_valid === 1'b1)
      start = (valid_before === 1'b1 && ready_before !== 1'b1) ? request_start[n - 1] : n;
    request_start.push_back(start);
    valid_before = pf_valid;
    ready_before = pf_ready;

    // Nothing is judged before the first reset has acted, as the flops start unknown.
    if (!clk_checks)
      return;
    if (pf_valid !== line.pf_valid)
      fail($sformatf("pf_valid is %b, expected %b", pf_valid, line.pf_valid));
    if (line.pf_valid === 1'b1 && {pf_line, pf_core, pf_source} !== {line.pf_line, line.pf_core, line.pf_source})
      fail($sformatf("request line %h core %0d source %0d, expected line %h core %0d source %0d",
                     pf_line, pf_core, pf_source, line.pf_line, line.pf_core, line.pf_source));

    if (line.latency_from >= 0) begin
      if (start - line.latency_from > worst_latency)
        worst_latency = start - line.latency_from;
    end
    if (line.interval_from >= 0) begin
      if (line.interval_from >= n || request_start[line.interval_from] < 0)
        fail($sformatf("no request in cycle %0d to measure the chain interval from", line.interval_from));
      if (start - request_start[line.interval_from] > worst_interval)
        worst_interval = start - request_start[line.interval_from];
    end
  endtask

  // cfg_rst_n follows the first rise of rst_n only, so that a listed cfg reset is not cut short.
  bit cfg_released = 1'b0;

  task automatic play_stimulus();
    for (int n = 0; n < stimulus.size(); n++) begin
      next_cycle();
      drive_line(stimulus[n]);
      if (stimulus[n].rst_n === 1'b1 && !cfg_released) begin
        cfg_rst_n = 1'b1;
        cfg_released = 1'b1;
      end
      @(negedge clk);
      check_line(n);
    end
    next_cycle();
    quiet_inputs();
  endtask

  // Register handshake
  real raise_time;
  real ack_time;

  // Starts just after a cfg_clk edge. A limit_ns of 0 keeps the usual bound of 64 clk cycles.
  task automatic drive_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                              output logic [31:0] read_data, input real limit_ns = 0.0);
    real limit = (limit_ns > 0.0) ? limit_ns : ACCESS_LIMIT_CYCLES * clk_period;

    #DRIVE_DELAY;
    raise_time = $realtime;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = number;
    reg_wdata = data;
    do begin
      @(posedge cfg_clk);
      if ($realtime - raise_time > limit)
        fail($sformatf("register 0x%02h: no reg_ack within %0.1f ns", number, limit));
    end while (reg_ack !== 1'b1);
    ack_time = $realtime;
    read_data = reg_rdata;

    #DRIVE_DELAY;
    reg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      if ($realtime - raise_time > limit)
        fail($sformatf("register 0x%02h: reg_ack still high after %0.1f ns", number, limit));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                                 output logic [31:0] read_data, input real limit_ns = 0.0);
    @(posedge cfg_clk);
    drive_access(write, number, data, read_data, limit_ns);
  endtask

  task automatic write_register(input logic [7:0] number, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, number, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] number, input logic [31:0] value, input string what);
    logic [31:0] data;
    register_access(1'b0, number, '0, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, number, data, value));
  endtask

  task automatic cfg_reset_alone(input int cfg_cycles);
    @(posedge cfg_clk);
    #DRIVE_DELAY;
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles)
      @(posedge cfg_clk);
    #DRIVE_DELAY;
    cfg_rst_n = 1'b1;
  endtask

  task automatic play_accesses();
    foreach (accesses[i]) begin
      logic [31:0] data;
      wait (cycle >= accesses[i].cycle);
      if (accesses[i].cfg_reset) begin
        cfg_reset_alone(accesses[i].data);
        continue;
      end
      register_access(accesses[i].write, accesses[i].number, accesses[i].data, data);
      if (!accesses[i].write && data !== accesses[i].data)
        fail($sformatf("read of register 0x%02h listed for cycle %0d gave 0x%08h, expected 0x%08h",
                       accesses[i].number, accesses[i].cycle, data, accesses[i].data));
    end
  endtask

  // Resets driven by the bench
  task automatic reset_both_domains();
    next_cycle();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (30)
      @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_for_sweep();
    logic [31:0] data;
    int start = cycle;
    do begin
      register_access(1'b0, STATUS, '0, data);
      if (cycle - start > 400)
        fail("sweep still busy 400 cycles after reset");
    end while (data[0] !== 1'b0);
  endtask

  // Numbers next to and above the map, where a short address decode would alias a register
  logic [7:0] unlisted_numbers[12] = '{8'h09, 8'h0B, 8'h10, 8'h11, 8'h12, 8'h1A, 8'h2A, 8'h3F, 8'h80, 8'h82, 8'h8A,
                                       8'hFF};

  // Register port: reset values, read-back and clamps
  task automatic check_register_values();
    expect_register(STATUS, 32'h1, "STATUS in the sweep");
    expect_register(CONTROL, CONTROL_RESET, "reset value");
    expect_register(EPOCH_LENGTH, EPOCH_LENGTH_RESET, "reset value");
    expect_register(DEGREE, DEGREE_RESET, "reset value");
    expect_register(TRAINING, TRAINING_RESET, "reset value");
    for (int number = TRAIN_DROPS; number <= PREFETCH_HITS; number++)
      expect_register(8'(number), '0, "reset value");
    for (int number = FEEDBACK; number < FEEDBACK + 64; number++)
      expect_register(8'(number), '0, "reset value");
    foreach (unlisted_numbers[i])
      expect_register(unlisted_numbers[i], '0, "unlisted number");
    wait_for_sweep();

    // Registered pressure
    mem_pressure = 2'd3;
    expect_register(STATUS, 32'h30, "STATUS with mem_pressure 3");
    mem_pressure = 2'd1;
    expect_register(STATUS, 32'h10, "STATUS with mem_pressure 1");
    mem_pressure = 2'd0;
    expect_register(STATUS, 32'h0, "STATUS after the sweep");

    // Write and read back
    write_register(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0, "CONTROL read-back");
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'hF1, "CONTROL read-back");
    for (int source = 0; source < 4; source++) begin
      write_register(CONTROL, 32'h10 << source);
      expect_register(CONTROL, 32'h10 << source, $sformatf("CONTROL enable of source %0d alone", source));
    end
    write_register(CONTROL, 32'hFFFF_FF0E);
    expect_register(CONTROL, 32'h0, "CONTROL bits outside its fields");
    write_register(EPOCH_LENGTH, 32'h0000_1234);
    expect_register(EPOCH_LENGTH, 32'h0000_1234, "EPOCH_LENGTH read-back");
    write_register(EPOCH_LENGTH, 32'hABCD_E5A7);
    expect_register(EPOCH_LENGTH, 32'h0000_E5A7, "EPOCH_LENGTH read-back");
    write_register(DEGREE, 32'h0000_1234);
    expect_register(DEGREE, 32'h0000_1234, "DEGREE read-back");
    write_register(DEGREE, 32'h0000_4321);
    expect_register(DEGREE, 32'h0000_4321, "DEGREE read-back");
    write_register(TRAINING, 32'hFFFF_FFFF);
    expect_register(TRAINING, 32'h0000_0001, "TRAINING read-back");
    write_register(TRAINING, 32'hFFFF_FFFE);
    expect_register(TRAINING, 32'h0000_0000, "TRAINING bits outside SKIP_HITS");

    // DEGREE clamps to 1 to 4
    write_register(DEGREE, 32'h0000_0000);
    expect_register(DEGREE, 32'h0000_1111, "DEGREE clamp of 0");
    write_register(DEGREE, 32'h0000_7650);
    expect_register(DEGREE, 32'h0000_4441, "DEGREE clamp");
    write_register(DEGREE, 32'hFFFF_FFFF);
    expect_register(DEGREE, 32'h0000_4444, "DEGREE clamp");
    write_register(DEGREE, 32'h0000_8888);
    expect_register(DEGREE, 32'h0000_1111, "DEGREE bits outside its fields");

    // Read-only and unlisted numbers ignore writes
    write_register(CONTROL, 32'h0);
    write_register(EPOCH_LENGTH, 32'h0000_0777);
    write_register(DEGREE, 32'h0000_3213);
    write_register(TRAINING, 32'h0);
    for (int number = STATUS; number <= PREFETCH_HITS; number++)
      write_register(8'(number), 32'hFFFF_FFFF);
    write_register(FEEDBACK, 32'hFFFF_FFFF);
    write_register(FEEDBACK + 8'h0A, 32'hFFFF_FFFF);
    write_register(FEEDBACK + 8'h15, 32'hA5A5_A5A5);
    write_register(FEEDBACK + 8'h3F, 32'hFFFF_FFFF);
    foreach (unlisted_numbers[i])
      write_register(unlisted_numbers[i], 32'hFFFF_FFFF);
    for (int number = STATUS; number <= PREFETCH_HITS; number++)
      expect_register(8'(number), '0, "read-only register after a write");
    expect_register(FEEDBACK, '0, "read-only register after a write");
    expect_register(FEEDBACK + 8'h0A, '0, "read-only register after a write");
    expect_register(FEEDBACK + 8'h15, '0, "read-only register after a write");
    expect_register(FEEDBACK + 8'h3F, '0, "read-only register after a write");
    foreach (unlisted_numbers[i])
      expect_register(unlisted_numbers[i], '0, "unlisted number after a write");
    expect_register(CONTROL, 32'h0, "CONTROL after writes to other numbers");
    expect_register(EPOCH_LENGTH, 32'h0000_0777, "EPOCH_LENGTH after writes to other numbers");
    expect_register(DEGREE, 32'h0000_3213, "DEGREE after writes to other numbers");
    expect_register(TRAINING, 32'h0, "TRAINING after writes to other numbers");
  endtask

  // Register port: clk reset in mid-handshake
  localparam int RESET_TRIALS = 24;
  localparam real RESET_LENGTH = 40.0;

  // An access performed before the reset shows its acknowledge within the reset, one performed after it only
  // once rst_n is high again, so the acknowledge time tells which value the read-back must give.
  task automatic clk_reset_trials();
    int cleared = 0;
    int stood = 0;
    logic [31:0] data;

    for (int k = 0; k < RESET_TRIALS; k++) begin
      logic [31:0] value = 32'h5A00 + k;
      real rise_time;

      @(posedge cfg_clk);
      fork
        drive_access(1'b1, EPOCH_LENGTH, value, data, RESET_LENGTH + ACCESS_LIMIT_CYCLES * clk_period);
        begin
          #(DRIVE_DELAY + 1.3 * k);
          rst_n = 1'b0;
          #RESET_LENGTH;
          rst_n = 1'b1;
          rise_time = $realtime;
        end
      join
      if (ack_time < rise_time) begin
        expect_register(EPOCH_LENGTH, EPOCH_LENGTH_RESET, $sformatf("write acknowledged in clk reset, trial %0d", k));
        cleared++;
      end else begin
        expect_register(EPOCH_LENGTH, value, $sformatf("write acknowledged after clk reset, trial %0d", k));
        stood++;
      end
    end
    $display("clk reset in mid-write: %0d writes cleared, %0d stood", cleared, stood);
    if (cleared == 0 || stood == 0)
      fail("the clk reset trials did not reach both a cleared and a standing write");

    // Access raised in reset, then one at the first cfg_clk edge after it
    write_register(CONTROL, 32'h0);
    write_register(DEGREE, 32'h0000_1234);
    write_register(TRAINING, 32'h1);
    next_cycle();
    rst_n = 1'b0;
    repeat (2)
      @(posedge cfg_clk);
    fork
      drive_access(1'b0, CONTROL, '0, data, RESET_LENGTH + ACCESS_LIMIT_CYCLES * clk_period);
      begin
        #RESET_LENGTH;
        rst_n = 1'b1;
      end
    join
    if (data !== CONTROL_RESET)
      fail($sformatf("read raised in clk reset gave CONTROL 0x%08h, expected the reset value", data));
    expect_register(DEGREE, DEGREE_RESET, "DEGREE after a clk reset");
    expect_register(TRAINING, TRAINING_RESET, "TRAINING after a clk reset");
    expect_register(STATUS, 32'h1, "STATUS after a clk reset");

    next_cycle();
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    write_register(DEGREE, 32'h0000_4132);
    expect_register(DEGREE, 32'h0000_4132, "write at the first cfg_clk edge after a clk reset");
    wait_for_sweep();
  endtask

  // Register port: cfg reset in mid-handshake
  task automatic cfg_reset_trials();
    int kept_old = 0;
    int took_new = 0;
    logic [31:0] current;
    logic [31:0] data;

    write_register(CONTROL, 32'h0000_0061);
    write_register(EPOCH_LENGTH, 32'h0000_6000);
    write_register(TRAINING, 32'h1);
    current = 32'h0000_6000;
    for (int k = 0; k < RESET_TRIALS; k++) begin
      logic [31:0] value = 32'h6100 + k;
      bit acked = 1'b0;

      // The requester withdraws reg_req only once the cfg domain is surely in reset, as a requester sharing
      // cfg_rst_n would, and never while the handshake could still see it.
      @(posedge cfg_clk);
      fork
        begin
          int low_edges = 0;
          #(15.0 + DRIVE_DELAY);
          raise_time = $realtime;
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = EPOCH_LENGTH;
          reg_wdata = value;
          forever begin
            @(posedge cfg_clk);
            if (reg_ack === 1'b1) begin
              acked = 1'b1;
              break;
            end
            low_edges = cfg_rst_n ? 0 : low_edges + 1;
            if (low_edges >= 3)
              break;
            if ($realtime - raise_time > ACCESS_LIMIT_CYCLES * clk_period)
              fail("no reg_ack and no cfg reset");
          end
          #DRIVE_DELAY;
          reg_req = 1'b0;
          while (reg_ack !== 1'b0)
            @(posedge cfg_clk);
        end
        begin
          #(15.0 + DRIVE_DELAY - 12.0 + 1.7 * k);
          cfg_rst_n = 1'b0;
          #RESET_LENGTH;
          cfg_rst_n = 1'b1;
        end
      join

      register_access(1'b0, EPOCH_LENGTH, '0, data);
      if (data === value)
        took_new++;
      else if (data === current && !acked)
        kept_old++;
      else
        fail($sformatf("cfg reset trial %0d: EPOCH_LENGTH read 0x%08h, expected 0x%08h%s", k, data, value,
                       acked ? "" : $sformatf(" or 0x%08h", current)));
      current = data;
    end
    expect_register(TRAINING, 32'h1, "TRAINING after cfg resets alone");
    expect_register(CONTROL, 32'h0000_0061, "CONTROL after cfg resets alone");
    $display("cfg reset in mid-write: %0d writes lost, %0d performed", kept_old, took_new);
    if (kept_old == 0 || took_new == 0)
      fail("the cfg reset trials did not reach both a lost and a performed write");
  endtask

  task automatic run_regport_checks();
    quiet_inputs();
    reset_both_domains();
    check_register_values();
    clk_reset_trials();
    cfg_reset_trials();
  endtask

  // Workload figures, printed with the others at the end of the run
  string workload_figures[$];

  task automatic report_workload();
    int events = 0;
    int first = -1;
    int last = -1;
    logic [31:0] drops;

    foreach (stimulus[n])
      if (stimulus[n].rst_n === 1'b1 && stimulus[n].trn_valid === 1'b1) begin
        if (first < 0)
          first = n;
        last = n;
        events++;
      end
    if (events < 2)
      fail("workload has fewer than two events");
    register_access(1'b0, TRAIN_DROPS, '0, drops);
    workload_figures.delete();
    workload_figures.push_back($sformatf("FIGURE workload_events %0d", events));
    workload_figures.push_back($sformatf("FIGURE workload_cycles_per_event %0.3f",
                                         real'(last - first) / real'(events - 1)));
    workload_figures.push_back($sformatf("FIGURE workload_drops %0d", drops));
  endtask

  // Four-state run: 17 new pages per core, cores 0 and 1 and then 2 and 3 two cycles apart
  task automatic xcheck_cycle(input bit ready);
    next_cycle();
    trn_valid = 1'b0;
    pf_ready = ready && (cycle % 5 != 3);
  endtask

  task automatic run_xcheck();
    logic [31:0] data;

    quiet_inputs();
    repeat (24)
      next_cycle();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_for_sweep();

    for (int page = 0; page < 17; page++)
      for (int offset = 10; offset < 14; offset++)
        for (int core = 0; core < 4; core++) begin
          xcheck_cycle(page < 12);
          trn_valid = 1'b1;
          trn_core = 2'(core);
          trn_line = {2'(core), 24'h0, 14'(page), 6'(offset)};
          xcheck_cycle(page < 12);
          if (core % 2 == 1)
            repeat (4)
              xcheck_cycle(page < 12);
        end
    pf_ready = 1'b1;
    repeat (100)
      next_cycle();

    if (transfers == 0)
      fail("no request was seen, so the unknown check saw nothing");
    register_access(1'b0, ISSUED, '0, data);
    if (data !== 32'(transfers))
      fail($sformatf("ISSUED reads %0d, the bench saw %0d transfers", data, transfers));
    register_access(1'b0, TRAIN_DROPS, '0, data);
    if ($isunknown(data))
      fail("TRAIN_DROPS is unknown");
    $display("four-state run: %0d requests transferred, %0d events dropped", transfers, data);
  endtask

  // Start of a later test in the run
  localparam int RESTART_LIMIT_CYCLES = 5000;
  localparam longint CFG_PERIOD_PS = longint'(2000.0 * CFG_HALF_PERIOD);

  task automatic power_up_inputs();
    trn_valid = 1'b0;
    trn_core = '0;
    trn_line = '0;
    trn_prefetch_hit = 1'b0;
    fb_valid = 1'b0;
    fb_core = '0;
    fb_source = '0;
    fb_outcome = '0;
    fb_count = '0;
    pf_ready = 1'b1;
    mem_pressure = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // The vectors time their register accesses to the phase of cfg_clk against clk at time 0. Both domains are
  // therefore held in reset until a falling clk edge that lies a whole number of cfg_clk periods after time 0,
  // and the test's cycle 0 opens at the rising edge after it, as it would at the start of a run.
  // The time is copied to a variable first, because Verilator 5.046 drops the fraction of $realtime in a product.
  task automatic restart_both_domains();
    int waited = 0;
    realtime now;

    next_cycle();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    power_up_inputs();
    watchdog_cycles = cycle + RESTART_LIMIT_CYCLES + 2;
    do begin
      @(negedge clk);
      now = $realtime;
      waited++;
      if (waited > RESTART_LIMIT_CYCLES)
        fail("clk and cfg_clk did not come back to their phase at time 0");
    end while (longint'(now * 1000.0) % CFG_PERIOD_PS != 0);

    // State left by the test before
    cycle = -1;
    watchdog_cycles = 20000;
    stimulus.delete();
    expected.delete();
    accesses.delete();
    request_start.delete();
    valid_before = 1'b0;
    ready_before = 1'b0;
    transfers = 0;
    cfg_released = 1'b0;
    raise_time = 0.0;
    ack_time = 0.0;
  endtask

  // One test from its vectors, with its own extras
  task automatic run_test(input int index);
    if (test_name == "xcheck") begin
      if (index > 0)
        fail("xcheck must be the first test of its run, since it starts from unknown flops");
      run_xcheck();
      return;
    end

    read_stimulus({cases_dir, "/", test_name, ".stim"});
    read_expected({cases_dir, "/", test_name, ".exp"});
    read_accesses({cases_dir, "/", test_name, ".reg"});
    if (expected.size() != stimulus.size())
      fail($sformatf("%0d stimulus lines but %0d expected lines", stimulus.size(), expected.size()));
    watchdog_cycles = stimulus.size() + 4000 + (test_name == "regport" ? 80000 : 0);

    fork
      play_stimulus();
      play_accesses();
    join
    if (test_name == "regport")
      run_regport_checks();
    if (test_name == "workload")
      report_workload();
  endtask

  // Run selection: +test=NAME or +test=NAME,NAME,... played in that order
  function automatic void split_test_names(input string list);
    int start = 0;

    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string test_list;

    if (!$value$plusargs("test=%s", test_list))
      fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", cases_dir));
    split_test_names(test_list);
    foreach (test_names[i])
      if (test_names[i] == "")
        fail($sformatf("an empty test name in +test=%s", test_list));

    foreach (test_names[i]) begin
      test_name = test_names[i];
      if (i > 0)
        restart_both_domains();
      $display("test %s (%0d of %0d)", test_name, i + 1, test_names.size());
      run_test(i);
    end

    // Figures of the whole run, the two worst cases over its tests
    foreach (workload_figures[i])
      $display("%s", workload_figures[i]);
    if (worst_latency >= 0)
      $display("FIGURE first_request_latency_cycles %0d", worst_latency);
    if (worst_interval >= 0)
      $display("FIGURE chain_interval_cycles %0d", worst_interval);
    completed = 1'b1;
    $finish;
  end

endmodule
