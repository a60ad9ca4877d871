// ============================================================================
// sdram_model.sv
// 32-bit SDR SDRAM with command timing checks
// ============================================================================

`timescale 1ps/1ps

// Timing figures are assumed for a generic 32-bit SDR SDRAM of the speed
// grade that runs CAS latency 3 at 125 MHz. Figures in ps unless named in
// clocks. The ports are the FPGA's pins. The board figures default to zero,
// which puts the device on those pins.
module sdram_model
  import top_bench_pkg::*;
#(
  parameter int T_CK_MIN       = 7_000,
  parameter int T_RCD          = 15_000,
  parameter int T_RP           = 15_000,
  parameter int T_RAS_MIN      = 42_000,
  parameter longint T_RAS_MAX  = 100_000_000,
  parameter int T_RC           = 60_000,
  parameter int T_RRD          = 14_000,
  parameter int T_WR           = 14_000,
  parameter int T_MRD_CLOCKS   = 2,
  parameter int T_RFC          = 66_000,
  parameter longint T_REFI     = 7_812_500,
  parameter int REFRESH_DEBT   = 8,
  parameter longint T_INIT     = 100_000_000,
  parameter int INIT_REFRESHES = 8,
  parameter int T_AC           = 5_400,
  parameter int T_OH           = 2_500,
  parameter int T_HZ           = 5_400,
  parameter int T_LZ           = 1_000,
  parameter int T_IS           = 1_500,
  parameter int T_IH           = 800,
  parameter bit READ_WINDOW    = 1,
  parameter int STORE_WORDS    = 1 << 18,

  // Board: FPGA output delay (tCO plus trace) at the two corners, spread of
  // the other output pins around the clock pin, trace back to the FPGA and
  // the FPGA input register aperture
  parameter int OUT_DELAY_MIN  = 0,
  parameter int OUT_DELAY_MAX  = 0,
  parameter int OUT_SKEW       = 0,
  parameter int RETURN_DELAY   = 0,
  parameter int CAPTURE_SETUP  = 0,
  parameter int CAPTURE_HOLD   = 0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,

  // The FPGA's DQ output enable at its pin registers, before tCO
  input  logic        dq_drive
);

  // ==========================================================================
  // Board
  // ==========================================================================

  // Delays are read at time 0 and can be changed per run. +sdram_corner=min
  // takes the fast corner. +sdram_clock_shift moves the device clock alone,
  // which is the same as moving the phase of clk_sdram. +sdram_ideal removes
  // every board figure, and +sdram_return then gives the whole read round
  // trip, as the bench had it before the board was modelled.
  int out_delay, clock_delay, out_skew, return_delay, capture_setup, capture_hold;

  initial begin
    int shift;
    out_delay     = $test$plusargs("sdram_corner=min") ? OUT_DELAY_MIN : OUT_DELAY_MAX;
    out_skew      = OUT_SKEW;
    return_delay  = RETURN_DELAY;
    capture_setup = CAPTURE_SETUP;
    capture_hold  = CAPTURE_HOLD;
    if ($test$plusargs("sdram_ideal")) begin
      out_delay     = 0;
      out_skew      = 0;
      return_delay  = 0;
      capture_setup = 0;
      capture_hold  = 0;
    end
    void'($value$plusargs("sdram_return=%d", return_delay));
    shift = 0;
    void'($value$plusargs("sdram_clock_shift=%d", shift));
    clock_delay = out_delay + shift;
    if (clock_delay < 0 || out_skew > out_delay || return_delay < 0)
      $fatal(1, "sdram: board delays out of range: clock %0d, skew %0d around %0d, return %0d",
             clock_delay, out_skew, out_delay, return_delay);
    if (T_LZ > T_AC || T_HZ < T_OH)
      $fatal(1, "sdram: tLZ %0d after tAC %0d or tHZ %0d before tOH %0d", T_LZ, T_AC, T_HZ, T_OH);
    $display("sdram: clock pin %0d ps, other pins %0d +- %0d ps, return %0d ps, capture aperture %0d/%0d ps",
             clock_delay, out_delay, out_skew, return_delay, capture_setup, capture_hold);
  end

  // Device side of the pins. Each pin change lands at out_delay and is
  // uncertain for out_skew either side, which the input checks take from
  // the window queues.
  logic        device_clk = 0;
  logic        device_cke = 0, device_cs_n = 1, device_ras_n = 1, device_cas_n = 1, device_we_n = 1;
  logic [1:0]  device_ba = '0;
  logic [12:0] device_a = '0;
  logic [3:0]  device_dqm = '0;
  logic [31:0] device_dq = '0;

  // One queue of pin windows in time order, each marked as a data or a
  // control window. Icarus takes neither queues as arguments nor
  // associative arrays, so the kinds share the queue.
  realtime window_start [$], window_end [$];
  bit      window_data [$];
  realtime device_edge = -1;
  bit      last_write_edge = 0;
  int      pin_violations [4];
  int      violations = 0;

  wire [23:0] control_pins = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};

  always @(clk) clock_change(clk);
  always @(control_pins) control_change(control_pins);
  always @(dq) data_change(dq);

  task automatic clock_change(logic value);
    if (clock_delay == 0)
      device_clk = value;
    else fork
      begin
        #(clock_delay);
        device_clk = value;
      end
    join_none
  endtask

  task automatic control_change(logic [23:0] value);
    window_check("command/address/DQM", $realtime + out_delay - out_skew, $realtime + out_delay + out_skew);
    window_start.push_back($realtime + out_delay - out_skew);
    window_end.push_back($realtime + out_delay + out_skew);
    window_data.push_back(0);
    if (out_delay == 0)
      {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba, device_a, device_dqm} = value;
    else fork
      begin
        #(out_delay);
        {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba, device_a, device_dqm} = value;
      end
    join_none
  endtask

  // Read data the model drives itself pass here too, never near a write clock_edge
  task automatic data_change(logic [31:0] value);
    if (last_write_edge) window_check("write data", $realtime + out_delay - out_skew, $realtime + out_delay + out_skew);
    window_start.push_back($realtime + out_delay - out_skew);
    window_end.push_back($realtime + out_delay + out_skew);
    window_data.push_back(1);
    if (out_delay == 0)
      device_dq = value;
    else fork
      begin
        #(out_delay);
        device_dq = value;
      end
    join_none
  endtask

  function automatic void window_check(string name, realtime start, realtime finish);
    if (device_edge >= 0 && start < device_edge + T_IH && finish > device_edge - T_IS)
      pin_violation(name, start <= device_edge, device_edge, start, finish);
  endfunction

  // Every edge checks the command pins, a write edge the data pins as well
  function automatic void edge_checks(realtime clock_edge, bit write_edge);
    while (window_end.size() > 0 && window_end[0] <= clock_edge - T_IS) begin
      void'(window_start.pop_front());
      void'(window_end.pop_front());
      void'(window_data.pop_front());
    end
    for (int i = 0; i < window_start.size(); i++)
      if ((write_edge || !window_data[i]) && window_start[i] < clock_edge + T_IH && window_end[i] > clock_edge - T_IS)
        pin_violation(window_data[i] ? "write data" : "command/address/DQM", window_start[i] <= clock_edge,
                      clock_edge, window_start[i], window_end[i]);
    device_edge     = clock_edge;
    last_write_edge = write_edge;
  endfunction

  function automatic void pin_violation(string name, bit before_edge, realtime clock_edge, realtime start, realtime finish);
    string kind;
    int    index;
    kind  = {name, before_edge ? " setup" : " hold"};
    index = (name == "write data" ? 2 : 0) + (before_edge ? 0 : 1);
    pin_violations[index]++;

    // A phase outside the window fails on every edge, so only the first few are printed
    if (pin_violations[index] > 4)
      violations++;
    else if (before_edge)
      violation($sformatf("%s: settled %0t ps before the clock edge, tIS is %0d", kind, clock_edge - finish, T_IS));
    else
      violation($sformatf("%s: changed %0t ps after the clock edge, tIH is %0d", kind, start - clock_edge, T_IH));
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum int {POWER_UP, PRECHARGED, CONFIGURED} init_t;

  init_t       init_state = POWER_UP;
  int          init_refreshes = 0;
  bit          mode_set = 0;
  realtime     first_edge = -1, last_edge = -1;
  longint      cycle = 0;

  bit          bank_open [4];
  logic [12:0] bank_row [4];
  realtime     bank_activate [4];
  realtime     bank_precharge [4];
  realtime     bank_write_end [4];
  realtime     last_activate = -1e12;
  realtime     last_refresh = -1e12;
  longint      mode_cycle = -100;
  real         refresh_debt = 0.0;
  realtime     refresh_time = 0;

  int          burst_length = 1;
  int          cas_latency = 3;
  bit          single_write = 0;

  // Storage, 32-bit words by {bank, row, column} in an open-addressed table
  int          stored_key [STORE_WORDS];
  logic [31:0] stored_word [STORE_WORDS];
  int          stored = 0;

  initial
    for (int i = 0; i < STORE_WORDS; i++) stored_key[i] = -1;

  // Read data due at a future edge, by edge number modulo 8
  logic [31:0] due_word [8];
  bit          due_valid [8];
  bit          due_masked [8];

  initial
    for (int i = 0; i < 8; i++) begin
      due_valid[i]  = 0;
      due_masked[i] = 0;
    end

  // Burst in progress
  bit          burst_active = 0;
  bit          burst_write = 0;
  int          burst_left = 0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  int          commands = 0, reads = 0, writes = 0, refreshes = 0;
  bit          verbose = 0;

  function automatic void violation(string message);
    violations++;
    fail("SDRAM", message);
  endfunction

  function automatic int address_of(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return int'({bank, row, column});
  endfunction

  function automatic int slot_of(int key);
    int index;
    index = (key * 40503) & (STORE_WORDS - 1);
    while (stored_key[index] != -1 && stored_key[index] != key) index = (index + 1) & (STORE_WORDS - 1);
    return index;
  endfunction

  function automatic logic [31:0] read_word(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    int key, index;
    key   = address_of(bank, row, column);
    index = slot_of(key);
    return stored_key[index] == key ? stored_word[index] : 32'hDEAD_0000 | 32'(key & 16'hFFFF);
  endfunction

  // ==========================================================================
  // Data bus
  // ==========================================================================

  logic [31:0] drive_value = '0;
  bit          drive_enable = 0;
  bit          word_ahead = 0;

  assign dq = drive_enable ? drive_value : 'z;

  // Output after each edge: the old word holds for tOH, and with READ_WINDOW
  // an inverted word fills the time until tAC, so that a capture outside the
  // valid window fails. The window is narrowed by the capture register's
  // setup and hold, so a capture that meets it in the bench meets the
  // aperture on the board. The bus is unknown from tLZ after the edge
  // before the first word and from tOH to tHZ after the edge of the last.
  task automatic drive_next(longint next_cycle);
    bit          due, turn_on, turn_off;
    logic [31:0] value;
    int          invalid, valid, low_z, hold, high_z;
    due   = due_valid[next_cycle % 8] && !due_masked[next_cycle % 8];
    value = due ? due_word[next_cycle % 8] : '0;
    due_valid[next_cycle % 8]  = 0;
    due_masked[next_cycle % 8] = 0;
    turn_on    = due && !word_ahead;
    turn_off   = !due && word_ahead;
    word_ahead = due;
    invalid = return_delay + T_OH - capture_hold;
    valid   = return_delay + T_AC + capture_setup;
    low_z   = return_delay + T_LZ;
    hold    = return_delay + T_OH;
    high_z  = return_delay + T_HZ;
    if (invalid < 0) invalid = 0;

    if (turn_on) fork
      begin
        int inverted;
        inverted = invalid > low_z ? invalid : low_z;
        #(low_z);
        drive_value  = 'x;
        drive_enable = 1;
        #(inverted - low_z);
        if (READ_WINDOW) drive_value = ~value;
        #(valid - inverted);
        drive_value = value;
      end
    join_none
    else if (due) fork
      begin
        #(invalid);
        if (READ_WINDOW) drive_value = ~value;
        #(valid - invalid);
        drive_value = value;
      end
    join_none
    else if (turn_off) fork
      begin
        #(invalid);
        if (READ_WINDOW) drive_value = ~drive_value;
        #(hold - invalid);
        drive_value = 'x;
        #(high_z - hold);
        drive_enable = 0;
      end
    join_none
  endtask

  // Both ends driving DQ at the FPGA pins. The FPGA's enable reaches its
  // pins tCO after its register, the output delay less the return trace,
  // widened by the pin spread.
  bit      fpga_driving = 0;
  longint  conflict_cycle = -1;
  int      conflicts = 0;

  always @(dq_drive) fpga_enable_change(dq_drive);

  task automatic fpga_enable_change(logic value);
    int delay;
    delay = out_delay - return_delay + (value ? -out_skew : out_skew);
    if (delay < 0) delay = 0;
    fork
      begin
        #(delay);
        fpga_driving = value;
      end
    join_none
  endtask

  always @(fpga_driving or drive_enable)
    if (fpga_driving && drive_enable && conflict_cycle != cycle) begin
      conflict_cycle = cycle;
      conflicts++;
      if (conflicts <= 4)
        violation($sformatf("DQ driven by the FPGA and the device at once, clock %0d", cycle));
      else
        violations++;
    end

  // Time between one end releasing DQ and the other driving it, the latest
  // and the smallest each way
  realtime fpga_released = -1, device_released = -1;
  realtime write_gap = -1, read_gap = -1, last_write_gap = -1, last_read_gap = -1;

  always @(posedge fpga_driving)
    if (device_released >= 0 && !drive_enable) begin
      last_write_gap = $realtime - device_released;
      if (write_gap < 0 || last_write_gap < write_gap) write_gap = last_write_gap;
    end
  always @(negedge fpga_driving) fpga_released = $realtime;
  always @(posedge drive_enable)
    if (fpga_released >= 0 && !fpga_driving) begin
      last_read_gap = $realtime - fpga_released;
      if (read_gap < 0 || last_read_gap < read_gap) read_gap = last_read_gap;
    end
  always @(negedge drive_enable) device_released = $realtime;

  // Clocks from the last column command of one kind to the first of the
  // other, the latest and the smallest each way, and the refreshes between
  // a WRITE and the READ after it
  longint      last_read_cycle = -1, last_write_cycle = -1;
  int          read_to_write = -1, write_to_read = -1;
  int          read_to_write_least = -1, write_to_read_least = -1;
  int          refreshes_at_write = 0, refreshes_between = 0, reads_after_write = 0;
  logic [1:0]  write_bank = '0;
  logic [12:0] write_row = '0, read_row = '0;

  function automatic void column_spacing(bit write);
    if (write && last_read_cycle > last_write_cycle) begin
      read_to_write = int'(cycle - last_read_cycle);
      if (read_to_write_least < 0 || read_to_write < read_to_write_least) read_to_write_least = read_to_write;
    end
    if (!write && last_write_cycle > last_read_cycle) begin
      write_to_read     = int'(cycle - last_write_cycle);
      refreshes_between = refreshes - refreshes_at_write;
      read_row          = bank_row[device_ba];
      reads_after_write++;
      if (write_to_read_least < 0 || write_to_read < write_to_read_least) write_to_read_least = write_to_read;
    end
    if (write) begin
      last_write_cycle   = cycle;
      refreshes_at_write = refreshes;
      write_bank         = device_ba;
      write_row          = bank_row[device_ba];
    end else
      last_read_cycle = cycle;
  endfunction

  final begin
    $display("sdram: DQ turnaround, FPGA drives %0t ps at least after the device releases, device %0t ps after the FPGA, %0d conflicts",
             write_gap, read_gap, conflicts);
    $display("sdram: WRITE %0d clocks at least after a READ, READ %0d clocks at least after a WRITE",
             read_to_write_least, write_to_read_least);
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always @(posedge device_clk) begin
    realtime now;
    logic [3:0] command;
    now = $realtime;

    if (last_edge >= 0 && now - last_edge < T_CK_MIN)
      violation($sformatf("clock period %0t ps below tCK", now - last_edge));
    if (first_edge < 0) first_edge = now;
    last_edge = now;
    cycle++;

    // DQM masks read data two clocks later
    if (device_dqm != 4'h0 && due_valid[(cycle + 2) % 8]) begin
      if (device_dqm != 4'hF) violation("partial DQM on read data is not supported by the model");
      due_masked[(cycle + 2) % 8] = 1;
    end

    // Refresh interval, with the device's allowance of postponed refreshes
    if (init_state == CONFIGURED) begin
      refresh_debt = refresh_debt + (now - refresh_time) / real'(T_REFI);
      if (refresh_debt < -real'(REFRESH_DEBT)) refresh_debt = -real'(REFRESH_DEBT);
      refresh_time = now;
      if (refresh_debt > real'(REFRESH_DEBT) + 1.0) begin
        violation($sformatf("refresh overdue, %0.1f intervals owed", refresh_debt));
        refresh_debt = 0.0;
      end
    end

    for (int b = 0; b < 4; b++)
      if (bank_open[b] && now - bank_activate[b] > T_RAS_MAX)
        violation($sformatf("bank %0d open longer than tRAS max", b));

    command = device_cke ? {device_cs_n, device_ras_n, device_cas_n, device_we_n} : 4'b1111;
    if (!device_cke && init_state == CONFIGURED)
      violation("CKE low after initialization");

    edge_checks(now, command == 4'b0100 || (burst_active && burst_write && !command_is_column(command)));

    // Write burst data on this edge
    if (burst_active && burst_write && !command_is_column(command)) write_beat(now);
    else if (burst_active && !burst_write && !command_is_column(command)) read_beat();

    case (command)
      4'b0011: activate(now);
      4'b0101: column(now, 0);
      4'b0100: column(now, 1);
      4'b0010: precharge(now);
      4'b0001: refresh(now);
      4'b0000: mode_register(now);
      4'b0110: violation("burst terminate is not supported by the model");
      default: ;
    endcase
    if (command[3] == 1'b0 && command != 4'b0111) commands++;

    drive_next(cycle + 1);
  end

  function automatic bit command_is_column(logic [3:0] command);
    return command == 4'b0101 || command == 4'b0100;
  endfunction

  function automatic void check_configured(string name);
    if (init_state != CONFIGURED)
      violation($sformatf("%s before initialization ended", name));
    else if (cycle - mode_cycle < T_MRD_CLOCKS)
      violation($sformatf("%s %0d clocks after the mode register, tMRD is %0d", name,
                          cycle - mode_cycle, T_MRD_CLOCKS));
    if (last_refresh > 0 && $realtime - last_refresh < T_RFC)
      violation($sformatf("%s %0t ps after a refresh, tRFC is %0d", name, $realtime - last_refresh, T_RFC));
  endfunction

  function automatic void activate(realtime now);
    int b;
    b = int'(device_ba);
    check_configured("ACTIVE");
    if (bank_open[b])
      violation($sformatf("ACTIVE to open bank %0d", b));
    if (now - bank_precharge[b] < T_RP)
      violation($sformatf("ACTIVE bank %0d %0t ps after precharge, tRP is %0d", b, now - bank_precharge[b], T_RP));
    if (now - bank_activate[b] < T_RC)
      violation($sformatf("ACTIVE bank %0d %0t ps after the last, tRC is %0d", b, now - bank_activate[b], T_RC));
    if (now - last_activate < T_RRD)
      violation($sformatf("ACTIVE %0t ps after another bank's, tRRD is %0d", now - last_activate, T_RRD));
    bank_open[b]     = 1;
    bank_row[b]      = device_a;
    bank_activate[b] = now;
    last_activate    = now;
  endfunction

  function automatic void column(realtime now, bit write);
    int b;
    b = int'(device_ba);
    check_configured(write ? "WRITE" : "READ");
    if (!bank_open[b]) begin
      violation($sformatf("%s to closed bank %0d", write ? "WRITE" : "READ", b));
      return;
    end
    if (now - bank_activate[b] < T_RCD)
      violation($sformatf("%s bank %0d %0t ps after ACTIVE, tRCD is %0d", write ? "WRITE" : "READ", b,
                          now - bank_activate[b], T_RCD));
    if (device_a[10])
      violation("auto precharge is not supported by the model");
    if (device_a[12:11] != 0 || device_a[9] != 0)
      violation($sformatf("column address bits above 8 set: %h", device_a));

    // A column command ends the burst before it
    burst_active = 1;
    burst_write  = write;
    burst_bank   = device_ba;
    burst_column = device_a[8:0];
    burst_left   = write && single_write ? 1 : burst_length;
    column_spacing(write);
    if (write) begin
      // Read data still due on the bus would meet the write data
      for (longint k = cycle; k <= cycle + 1; k++)
        if (due_valid[k % 8] && !due_masked[k % 8])
          violation("WRITE while read data is due on the bus");
      writes++;
      write_beat(now);
    end else begin
      reads++;
      read_beat();
    end
  endfunction

  function automatic void write_beat(realtime now);
    int          key, index;
    logic [31:0] value;
    key   = address_of(burst_bank, bank_row[burst_bank], burst_column);
    index = slot_of(key);
    if (stored_key[index] != key) begin
      if (stored == STORE_WORDS - 1) $fatal(1, "sdram: more than %0d words stored", STORE_WORDS - 1);
      stored_key[index]  = key;
      stored_word[index] = '0;
      stored++;
    end
    value = stored_word[index];
    for (int i = 0; i < 4; i++)
      if (!device_dqm[i]) value[8*i +: 8] = device_dq[8*i +: 8];
    stored_word[index] = value;
    if (verbose) $display("[%0t] sdram: write bank %0d row %h column %h dqm %b data %08x", $time, burst_bank,
                          bank_row[burst_bank], burst_column, device_dqm, value);
    bank_write_end[burst_bank] = now;
    next_beat();
  endfunction

  function automatic void read_beat();
    longint due;
    due = cycle + cas_latency;
    due_word[due % 8]   = read_word(burst_bank, bank_row[burst_bank], burst_column);
    due_valid[due % 8]  = 1;
    due_masked[due % 8] = 0;
    if (verbose) $display("[%0t] sdram: read bank %0d row %h column %h data %08x", $time, burst_bank,
                          bank_row[burst_bank], burst_column, due_word[due % 8]);
    next_beat();
  endfunction

  function automatic void next_beat();
    burst_column = burst_column + 1'b1;
    burst_left--;
    if (burst_left == 0) burst_active = 0;
  endfunction

  function automatic void close_bank(int b, realtime now);
    if (bank_open[b]) begin
      if (now - bank_activate[b] < T_RAS_MIN)
        violation($sformatf("PRECHARGE bank %0d %0t ps after ACTIVE, tRAS is %0d", b,
                            now - bank_activate[b], T_RAS_MIN));
      if (now - bank_write_end[b] < T_WR)
        violation($sformatf("PRECHARGE bank %0d %0t ps after write data, tWR is %0d", b,
                            now - bank_write_end[b], T_WR));
      if (burst_active && burst_bank == 2'(b)) burst_active = 0;
    end
    bank_open[b]      = 0;
    bank_precharge[b] = now;
  endfunction

  function automatic void precharge(realtime now);
    if (init_state == POWER_UP) begin
      if (!device_a[10])
        violation("first command is a single-bank precharge");
      else if (first_edge < 0 || now - first_edge < T_INIT)
        violation($sformatf("PRECHARGE ALL %0t ps after the clock started, the wait is %0d", now - first_edge, T_INIT));
      init_state = PRECHARGED;
      for (int b = 0; b < 4; b++) bank_precharge[b] = now;
      return;
    end
    if (init_state == CONFIGURED) check_configured("PRECHARGE");
    if (device_a[10])
      for (int b = 0; b < 4; b++) close_bank(b, now);
    else
      close_bank(int'(device_ba), now);
  endfunction

  function automatic void refresh(realtime now);
    if (init_state == POWER_UP) begin
      violation("REFRESH before the first PRECHARGE ALL");
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) violation($sformatf("REFRESH with bank %0d open", b));
      if (now - bank_precharge[b] < T_RP)
        violation($sformatf("REFRESH %0t ps after precharge, tRP is %0d", now - bank_precharge[b], T_RP));
    end
    if (now - last_refresh < T_RFC)
      violation($sformatf("REFRESH %0t ps after a refresh, tRFC is %0d", now - last_refresh, T_RFC));
    if (cycle - mode_cycle < T_MRD_CLOCKS)
      violation("REFRESH within tMRD of the mode register");
    last_refresh = now;
    refreshes++;
    if (init_state == PRECHARGED) begin
      init_refreshes++;
      finish_init(now);
    end else
      refresh_debt = refresh_debt - 1.0;
  endfunction

  function automatic void mode_register(realtime now);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) violation("MODE REGISTER SET with a bank open");
      if (now - bank_precharge[b] < T_RP) violation("MODE REGISTER SET within tRP of a precharge");
    end
    if (init_state == POWER_UP) violation("MODE REGISTER SET before the first PRECHARGE ALL");
    if (now - last_refresh < T_RFC) violation("MODE REGISTER SET within tRFC of a refresh");
    if (device_ba != 0 || device_a[12:10] != 0 || device_a[8:7] != 0)
      violation($sformatf("reserved mode register bits set: ba %0d a %h", device_ba, device_a));
    case (device_a[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      default: violation($sformatf("burst length code %0d is not supported by the model", device_a[2:0]));
    endcase
    if (device_a[3]) violation("interleaved burst order is not supported by the model");
    cas_latency  = int'(device_a[6:4]);
    if (cas_latency != 3) violation($sformatf("CAS latency %0d, the design runs 3", cas_latency));
    single_write = device_a[9];
    mode_set     = 1;
    mode_cycle   = cycle;
    if (init_state == PRECHARGED) finish_init(now);
  endfunction

  function automatic void finish_init(realtime now);
    if (mode_set && init_refreshes >= INIT_REFRESHES) begin
      init_state   = CONFIGURED;
      refresh_time = now;
      refresh_debt = 0.0;
    end
  endfunction

endmodule
