// ===========================================================================
// umq_tb.sv  Self-checking testbench of umq_top
// ===========================================================================

`timescale 1ns/1ps

module umq_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam real SAMPLE_NS     = 0.004;
  localparam real PCLK_NS       = 10.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real PCLK_DRIVE_NS = 1.0;
  localparam real WATCHDOG_NS   = 2000000.0;

  localparam int  WAIT_LIMIT    = 40000;
  localparam int  APB_WAIT_MAX  = 64;
  localparam int  STATUS_POLLS  = 400;
  localparam int  QUIET_CYCLES  = 64;
  localparam real COPY_AGE_NS   = 2300.0;

  localparam logic [11:0] REG_COUNT_LOAD = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real period_ns;
  real drive_ns;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  longint edge_count = 0;

  // Outputs are sampled just before each rising edge and inputs change a
  // fixed time after it, so no check depends on the order of processes
  // within one time step.
  event clk_sample;
  event clk_drive;
  event pclk_sample;
  event pclk_drive;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.84;
    drive_ns = period_ns * 0.2;
    #(period_ns * 0.25);
    forever begin
      #(period_ns / 2.0 - SAMPLE_NS);
      -> clk_sample;
      #(SAMPLE_NS);
      clk = 1'b1;
      edge_count = edge_count + 1;
      #(drive_ns);
      -> clk_drive;
      #(period_ns / 2.0 - drive_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_NS / 2.0 - SAMPLE_NS);
      -> pclk_sample;
      #(SAMPLE_NS);
      pclk = 1'b1;
      #(PCLK_DRIVE_NS);
      -> pclk_drive;
      #(PCLK_NS / 2.0 - PCLK_DRIVE_NS);
      pclk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [71:0] ev_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [17:0] scan_out;

  umq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Failure and watchdog
  // -------------------------------------------------------------------------

  string  test_name;
  int     case_line = 0;
  bit     failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("at %0.3f ns, edge %0d, case line %0d", $realtime, edge_count, case_line);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // -------------------------------------------------------------------------
  // Expected results
  // -------------------------------------------------------------------------

  class Expect;
    logic [71:0] event_word;
    logic [63:0] result;
    logic [63:0] spills[$];
    longint      capture_edge;
    int          line;
    bit          measured;
    bit          in_window;
    bit          seen;
  endclass

  Expect  expect_q[$];

  longint events_accepted = 0;
  longint results_checked = 0;
  longint spills_checked = 0;
  longint results_lost = 0;
  int     resets_seen = 0;

  // Tallies for the checks of counter copies read during traffic
  longint op_any[4];
  longint op_clean[4];
  longint kind_taken[8];

  // Latency and rate measurements
  longint last_latency = -1;
  longint window_first_take = -1;
  longint window_last_take = -1;
  int     window_taken = 0;
  int     window_spacing = -1;

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%h (kind %0d src %h handle %h info %h)", word, word[63:61], word[51:40],
                     word[39:16], word[15:0]);
  endfunction

  // -------------------------------------------------------------------------
  // Result monitor
  // -------------------------------------------------------------------------

  bit          checks_armed = 1'b0;
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;

  task automatic take_result(input logic [63:0] word, input longint edge_now);
    Expect head;
    int    index;
    head = expect_q[0];
    if (head.in_window) begin
      if (window_spacing > 0 && window_last_take >= 0
          && edge_now - window_last_take != window_spacing)
        fail($sformatf("results in the measured window taken %0d cycles apart, specified %0d",
                       edge_now - window_last_take, window_spacing));
      if (window_first_take < 0)
        window_first_take = edge_now;
      window_last_take = edge_now;
    end
    if (head.spills.size() > 0) begin
      index = -1;
      foreach (head.spills[i])
        if (head.spills[i] === word && index < 0)
          index = i;
      if (index < 0) begin
        $display("event %h (case line %0d) expects %0d more spill notices first, such as %s",
                 head.event_word, head.line, head.spills.size(), describe(head.spills[0]));
        fail($sformatf("unexpected result %s", describe(word)));
        return;
      end
      head.spills.delete(index);
      spills_checked++;
    end else begin
      if (word !== head.result) begin
        $display("event %h (case line %0d)", head.event_word, head.line);
        $display("  expected %s", describe(head.result));
        $display("  got      %s", describe(word));
        fail($sformatf("result mismatch for the event of case line %0d", head.line));
        return;
      end
      if (head.in_window)
        window_taken++;
      void'(expect_q.pop_front());
    end
    results_checked++;
    kind_taken[word[63:61]]++;
  endtask

  initial begin
    longint edge_now;
    forever begin
      @(clk_sample);
      edge_now = edge_count + 1;
      if (rst_n !== 1'b1) begin
        if (checks_armed && (ev_ready !== 1'b0 || res_valid !== 1'b0))
          fail("ev_ready or res_valid is not low while rst_n is low");
        results_lost += expect_q.size();
        expect_q.delete();
        stalled = 1'b0;
      end else begin
        if (ev_ready !== 1'b0 && ev_ready !== 1'b1)
          fail("ev_ready is unknown");
        if (stalled && (res_valid !== 1'b1 || res_data !== stalled_data))
          fail($sformatf("result %s withdrawn or changed while res_ready was low",
                         describe(stalled_data)));
        if (res_valid === 1'b1) begin
          if (expect_q.size() == 0)
            fail($sformatf("result %s offered with no event outstanding", describe(res_data)));
          else begin
            if (expect_q[0].measured && !expect_q[0].seen)
              last_latency = edge_now - 1 - expect_q[0].capture_edge;
            expect_q[0].seen = 1'b1;
            if (res_ready === 1'b1)
              take_result(res_data, edge_now);
          end
        end else if (res_valid !== 1'b0)
          fail("res_valid is unknown");
        stalled = (res_valid === 1'b1) && (res_ready !== 1'b1);
        stalled_data = res_data;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result ready patterns
  // -------------------------------------------------------------------------

  int ready_mode = 0;
  int ready_a = 0;
  int ready_b = 0;
  int ready_run = 0;
  int ready_phase = 0;

  initial begin
    forever begin
      @(clk_drive);
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = ($urandom_range(99) < ready_a);
        2: begin
          // low for ready_a cycles, then high for ready_b cycles
          ready_phase = (ready_phase + 1) % (ready_a + ready_b);
          res_ready = (ready_phase >= ready_a);
        end
        default: begin
          // random stalls of up to ready_a cycles, ready_b per thousand cycles
          if (ready_run > 0) begin
            ready_run--;
            res_ready = 1'b0;
          end else if ($urandom_range(999) < ready_b) begin
            ready_run = $urandom_range(ready_a);
            res_ready = 1'b0;
          end else
            res_ready = 1'b1;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // APB requester
  // -------------------------------------------------------------------------

  typedef enum int {APB_WRITE, APB_READ, APB_BOUNDED, APB_RESET} apb_kind_t;

  class ApbCommand;
    apb_kind_t   kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit          err;
    real         delay_ns;
    int          hold;
    int          line;
    logic [31:0] read_data;
  endclass

  ApbCommand apb_q[$];
  bit        apb_busy = 1'b0;
  logic [31:0] last_bounded[int];

  // Snapshots of the tallies, so that a counter copy read in traffic can be
  // held to what the block had counted 2 us before the read.
  class Snapshot;
    real    time_ns;
    longint ops[4];
    longint clean_ops[4];
    longint kinds[8];
  endclass

  Snapshot snapshots[$];

  initial begin
    Snapshot shot;
    forever begin
      #200.0;
      shot = new;
      shot.time_ns = $realtime;
      shot.ops = op_any;
      shot.clean_ops = op_clean;
      shot.kinds = kind_taken;
      snapshots.push_back(shot);
      if (snapshots.size() > 64)
        void'(snapshots.pop_front());
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(pclk_drive);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(pclk_sample);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_MAX)
        fail($sformatf("apb_pready stayed low for %0d cycles at address %h", waits, addr));
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic check_bounded(input logic [11:0] addr, input logic [31:0] value,
                               input real start_ns);
    longint  low;
    longint  high;
    Snapshot old;
    int      index;
    old = null;
    foreach (snapshots[i])
      if (snapshots[i].time_ns <= start_ns - COPY_AGE_NS)
        old = snapshots[i];
    low = 0;
    high = 0;
    index = addr >> 2;
    if (addr == 12'h010) begin
      high = op_clean[0];
      if (old != null) low = old.clean_ops[0];
    end else if (addr >= 12'h020 && addr <= 12'h02C) begin
      high = op_any[index - 8];
      if (old != null) low = old.clean_ops[index - 8];
    end else if (addr >= 12'h030 && addr <= 12'h04C) begin
      high = kind_taken[index - 12];
      if (old != null) low = old.kinds[index - 12];
    end else begin
      high = 256;
    end
    if (value < low || value > high)
      fail($sformatf("register %h reads %0d during traffic, outside %0d to %0d", addr, value,
                     low, high));
    if (addr < 12'h050 && last_bounded.exists(addr) && value < last_bounded[addr])
      fail($sformatf("register %h went back from %0d to %0d", addr, last_bounded[addr], value));
    last_bounded[addr] = value;
  endtask

  task automatic apb_reset_pulse(input ApbCommand command);
    logic [31:0] rdata;
    logic        err;
    #(command.delay_ns);
    #(1.3);
    presetn = 1'b0;
    for (int i = 0; i < command.hold; i++) begin
      @(pclk_sample);
      if (i > 0 && apb_pready !== 1'b0)
        fail("apb_pready is not low during the APB reset");
    end
    #(2.9);
    presetn = 1'b1;
    @(pclk_drive);
    apb_transfer(1'b0, command.addr, 32'd0, rdata, err);
    if (err !== 1'b0 || (rdata & command.mask) !== command.data)
      fail($sformatf("first read after the APB reset, address %h: got %h error %b, expected %h",
                     command.addr, rdata & command.mask, err, command.data));
  endtask

  initial begin
    ApbCommand   command;
    logic [31:0] rdata;
    logic        err;
    real         start_ns;

    // Power-up reset of the APB domain. The first samples are not judged, since
    // the reset reaches registers that start unknown only at the clock edges.
    #(0.1);
    presetn = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(pclk_sample);
      if (i >= 3 && apb_pready !== 1'b0)
        fail("apb_pready is not low during the APB reset");
    end
    @(pclk_drive);
    presetn = 1'b1;

    forever begin
      @(pclk_drive);
      if (apb_q.size() == 0)
        continue;
      command = apb_q.pop_front();
      apb_busy = 1'b1;
      start_ns = $realtime;
      case (command.kind)
        APB_WRITE: begin
          apb_transfer(1'b1, command.addr, command.data, rdata, err);
          if (err !== command.err)
            fail($sformatf("write of %h to %h: apb_pslverr %b, expected %b (case line %0d)",
                           command.data, command.addr, err, command.err, command.line));
        end
        APB_READ: begin
          apb_transfer(1'b0, command.addr, 32'd0, rdata, err);
          command.read_data = rdata;
          if (err !== command.err)
            fail($sformatf("read of %h: apb_pslverr %b, expected %b (case line %0d)",
                           command.addr, err, command.err, command.line));
          else if ((rdata & command.mask) !== command.data)
            fail($sformatf("read of %h: %h under mask %h, expected %h (case line %0d)",
                           command.addr, rdata & command.mask, command.mask, command.data,
                           command.line));
        end
        APB_BOUNDED: begin
          apb_transfer(1'b0, command.addr, 32'd0, rdata, err);
          if (err !== 1'b0)
            fail($sformatf("read of %h: apb_pslverr set", command.addr));
          check_bounded(command.addr, rdata, start_ns);
        end
        default: apb_reset_pulse(command);
      endcase
      apb_busy = 1'b0;
    end
  end

  function automatic bit apb_idle();
    return apb_q.size() == 0 && !apb_busy;
  endfunction

  task automatic apb_push(input apb_kind_t kind, input logic [11:0] addr, input logic [31:0] data,
                          input logic [31:0] mask, input bit err, input bit blocking,
                          output ApbCommand command);
    command = new;
    command.kind = kind;
    command.addr = addr;
    command.data = data;
    command.mask = mask;
    command.err = err;
    command.line = case_line;
    apb_q.push_back(command);
    if (blocking)
      wait_apb_idle();
  endtask

  task automatic wait_apb_idle();
    int cycles;
    cycles = 0;
    while (!apb_idle()) begin
      @(clk_drive);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail("APB access did not finish");
    end
  endtask

  // -------------------------------------------------------------------------
  // Event driver
  // -------------------------------------------------------------------------

  int     gap_percent = 0;
  bit     measure_next = 1'b0;
  bit     latency_counted = 1'b0;
  string  latency_name;
  int     latency_expected = -1;
  int     window_left = 0;
  int     window_events = 0;
  int     window_mode = 0;
  longint window_first_capture = 0;
  string  window_name;
  string  window_label;
  longint max_latency = -1;
  logic [63:0] pending_spills[$];

  task automatic drain();
    int cycles;
    cycles = 0;
    ev_valid = 1'b0;
    while (expect_q.size() > 0 || !apb_idle()) begin
      @(clk_drive);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        if (expect_q.size() > 0)
          fail($sformatf("no result for the event of case line %0d (%0d outstanding)",
                         expect_q[0].line, expect_q.size()));
        else
          fail("APB access did not finish");
      end
    end
  endtask

  task automatic offer_event(input logic [71:0] word, input logic [63:0] result);
    Expect item;
    int    cycles;
    bit    counted;
    item = new;
    item.event_word = word;
    item.result = result;
    item.spills = pending_spills;
    item.line = case_line;
    item.measured = measure_next;
    // Mode 2 counts any-source receives alone; other events pass unmeasured
    counted = (window_left > 0) && (window_mode != 2 || (word[71:70] == 2'd1 && word[69]));
    item.in_window = counted && window_mode != 0;
    pending_spills.delete();

    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      repeat ($urandom_range(4, 1)) @(clk_drive);

    ev_valid = 1'b1;
    ev_data = word;
    cycles = 0;
    forever begin
      @(clk_sample);
      if (rst_n === 1'b1 && ev_ready === 1'b1)
        break;
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail($sformatf("event of case line %0d not accepted in %0d cycles (%0d results outstanding)",
                       case_line, cycles, expect_q.size()));
      @(clk_drive);
    end
    item.capture_edge = edge_count + 1;
    expect_q.push_back(item);
    events_accepted++;
    op_any[word[71:70]]++;
    if (word[69:68] == 2'b00)
      op_clean[word[71:70]]++;

    if (counted) begin
      if (window_left == window_events) begin
        window_first_capture = item.capture_edge;
        if (window_label != "-")
          $display("FIGURE %s_start_ns %0.1f", window_label, $realtime);
      end
      window_left--;
      if (window_left == 0 && window_mode == 0) begin
        $display("FIGURE %s %0.3f", window_name,
                 real'(window_events) / real'(item.capture_edge - window_first_capture + 1));
        if (window_label != "-")
          $display("FIGURE %s_end_ns %0.1f", window_label, $realtime);
      end
    end

    @(clk_drive);
    ev_valid = 1'b0;

    if (item.measured) begin
      measure_next = 1'b0;
      drain();
      if (last_latency < 0)
        fail("latency not measured");
      $display("FIGURE latency_%s_cycles %0d", latency_name, last_latency);
      if (latency_expected >= 0 && last_latency != latency_expected)
        fail($sformatf("latency of %s is %0d cycles, specified %0d", latency_name, last_latency,
                       latency_expected));
      if (latency_counted && last_latency > max_latency)
        max_latency = last_latency;
    end

    if (window_mode != 0 && window_events > 0 && window_left == 0) begin
      drain();
      if (window_taken != window_events)
        fail("measured results were not all taken");
      $display("FIGURE %s %0.2f", window_name,
               real'(window_last_take - window_first_take) / real'(window_events - 1));
      window_events = 0;
    end
  endtask

  task automatic core_reset(input int delay, input int hold, input bit load,
                            input logic [31:0] load_value, input bit status);
    ApbCommand command;
    logic [31:0] status_value;
    ev_valid = 1'b0;
    repeat (delay) @(clk_drive);
    #(period_ns * 0.31);
    rst_n = 1'b0;
    resets_seen++;
    op_any = '{default: 0};
    op_clean = '{default: 0};
    kind_taken = '{default: 0};
    if (load)
      apb_push(APB_WRITE, REG_COUNT_LOAD, load_value, 32'd0, 1'b0, 1'b0, command);
    repeat (hold) @(clk_drive);
    if (status) begin
      status_value = {30'd0, 1'b1, load};
      apb_push(APB_READ, REG_STATUS, status_value, 32'h3, 1'b0, 1'b0, command);
    end
    wait_apb_idle();
    @(clk_drive);
    #(period_ns * 0.17);
    rst_n = 1'b1;
    @(clk_drive);
    if (load)
      wait_load();
  endtask

  task automatic wait_load();
    ApbCommand command;
    int polls;
    polls = 0;
    forever begin
      apb_push(APB_READ, REG_STATUS, 32'd0, 32'd0, 1'b0, 1'b1, command);
      if (command.read_data[0] === 1'b0)
        break;
      polls++;
      if (polls > STATUS_POLLS)
        fail("STATUS bit 0 did not clear after a count load");
    end
    @(clk_drive);
  endtask

  // -------------------------------------------------------------------------
  // Case file
  // -------------------------------------------------------------------------

  // A run may name one more case file (+also=NAME), read after its own
  string cases_dir;
  string also_name = "";
  string also_missing = "";

  function automatic bit open_also(inout int file, output string line);
    string path;
    line = "";
    if (also_name == "")
      return 1'b0;
    path = {cases_dir, "/", also_name, ".txt"};
    also_name = "";
    $fclose(file);
    file = $fopen(path, "r");
    if (file == 0) begin
      also_missing = path;
      return 1'b0;
    end
    $display("run %s continues from %s", test_name, path);
    case_line = 0;
    return $fgets(line, file) > 0;
  endfunction

  initial begin
    int          file;
    string       path;
    string       line;
    byte         code;
    logic [71:0] word;
    logic [63:0] result;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          a;
    int          b;
    int          c;
    int          err;
    ApbCommand   command;

    #(0.1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases";
    cases_dir = path;
    void'($value$plusargs("also=%s", also_name));
    path = {path, "/", test_name, ".txt"};
    $display("run %s from %s, clk %0.3f ns", test_name, path, period_ns);
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));

    // power-up reset of the core
    rst_n = 1'b0;
    repeat (4) @(clk_drive);
    checks_armed = 1'b1;
    repeat (28) @(clk_drive);
    rst_n = 1'b1;
    @(clk_drive);

    while (file != 0 && ($fgets(line, file) > 0 || open_also(file, line))) begin
      case_line++;
      if (line.len() < 1)
        continue;
      code = line.getc(0);
      case (code)
        "#", "\n": ;
        "C": $display("section %s", line.substr(2, line.len() - 2));
        "S": begin
          void'($sscanf(line, "S %h", result));
          pending_spills.push_back(result);
        end
        "E": begin
          if ($sscanf(line, "E %h %h", word, result) != 2)
            fail("unreadable event line");
          offer_event(word, result);
        end
        "G": begin
          void'($sscanf(line, "G %d", a));
          ev_valid = 1'b0;
          repeat (a) @(clk_drive);
        end
        "V": void'($sscanf(line, "V %d", gap_percent));
        "Y": begin
          void'($sscanf(line, "Y %d %d %d", a, b, c));
          ready_mode = a;
          ready_a = b;
          ready_b = c;
          ready_phase = 0;
          ready_run = 0;
        end
        "D": drain();
        "T": begin
          void'($sscanf(line, "T %d", a));
          ev_valid = 1'b0;
          #(a * 1.0);
          @(clk_drive);
        end
        "W": begin
          void'($sscanf(line, "W %h %h %d", addr, data, err));
          ev_valid = 1'b0;
          apb_push(APB_WRITE, addr[11:0], data, 32'd0, err[0], 1'b1, command);
        end
        "A": begin
          void'($sscanf(line, "A %h %h %h %d", addr, data, mask, err));
          ev_valid = 1'b0;
          apb_push(APB_READ, addr[11:0], data, mask, err[0], 1'b1, command);
        end
        "B": begin
          void'($sscanf(line, "B %h %h %h", addr, data, mask));
          apb_push(APB_READ, addr[11:0], data, mask, 1'b0, 1'b0, command);
        end
        "U": begin
          void'($sscanf(line, "U %h", addr));
          apb_push(APB_BOUNDED, addr[11:0], 32'd0, 32'd0, 1'b0, 1'b0, command);
        end
        "L": begin
          void'($sscanf(line, "L %h", data));
          drain();
          apb_push(APB_WRITE, REG_COUNT_LOAD, data, 32'd0, 1'b0, 1'b1, command);
          wait_load();
        end
        "X": begin
          void'($sscanf(line, "X %d %d %d %h %d", a, b, c, data, err));
          core_reset(a, b, c[0], data, err[0]);
        end
        "P": begin
          void'($sscanf(line, "P %d %d %h %h %h", a, b, addr, data, mask));
          command = new;
          command.kind = APB_RESET;
          command.delay_ns = a;
          command.hold = b;
          command.addr = addr[11:0];
          command.data = data;
          command.mask = mask;
          command.line = case_line;
          apb_q.push_back(command);
        end
        "K": begin
          if ($sscanf(line, "K %s %d %d", latency_name, a, latency_expected) < 3)
            latency_expected = -1;
          drain();
          repeat (QUIET_CYCLES) @(clk_drive);
          measure_next = 1'b1;
          latency_counted = (a != 0);
          last_latency = -1;
        end
        "M": begin
          if ($sscanf(line, "M %s %d %d %s %d", window_name, window_events, window_mode,
                      window_label, window_spacing) < 5)
            window_spacing = -1;
          window_left = window_events;
          window_first_take = -1;
          window_last_take = -1;
          window_taken = 0;
        end
        "I": begin
          void'($sscanf(line, "I %d", a));
          drain();
          $display("FIGURE idle_start_ns %0.1f", $realtime);
          #(a * 1.0);
          $display("FIGURE idle_end_ns %0.1f", $realtime);
          @(clk_drive);
        end
        default: fail($sformatf("unknown case line: %s", line));
      endcase
    end
    if (file != 0)
      $fclose(file);
    if (also_missing != "")
      fail($sformatf("cannot read %s", also_missing));

    // end of run
    drain();
    repeat (200) @(clk_drive);
    if (expect_q.size() != 0)
      fail("results outstanding at the end");
    if (max_latency >= 0)
      $display("FIGURE uncontended_latency_cycles %0d", max_latency);
    $display("%0d events, %0d results checked (%0d spill notices), %0d lost to %0d core resets",
             events_accepted, results_checked, spills_checked, results_lost, resets_seen);
    if (results_checked == 0)
      fail("no result was checked");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
