// ============================================================================
// sdram_controller.sv
// SDR SDRAM controller with four fixed-priority clients
// ============================================================================

module sdram_controller #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 960,
  parameter int INIT_REFRESHES   = 8,
  parameter int T_RP             = 2,
  parameter int T_RCD            = 2,
  parameter int T_RAS            = 6,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 9,
  parameter int T_MRD            = 2,
  parameter int READ_TO_WRITE    = 5,
  parameter int READ_LATENCY     = 7
) (
  input  logic             clk,
  input  logic             rst_n,

  // Clients, index 0 has the highest priority
  input  logic [3:0]       command_valid,
  output logic [3:0]       command_ready,
  input  logic [3:0]       command_write,
  input  logic [3:0][23:0] command_address,
  input  logic [3:0][6:0]  command_words,
  input  logic [3:0]       write_valid,
  output logic [3:0]       write_ready,
  input  logic [3:0][31:0] write_data,
  output logic [3:0]       read_valid,
  output logic [31:0]      read_data,

  // To the I/O registers
  output logic             pin_cke,
  output logic             pin_cs_n,
  output logic             pin_ras_n,
  output logic             pin_cas_n,
  output logic             pin_we_n,
  output logic [1:0]       pin_ba,
  output logic [12:0]      pin_a,
  output logic [3:0]       pin_dqm,
  output logic [31:0]      pin_dq_out,
  output logic             pin_dq_drive,
  input  logic [31:0]      pin_dq_in,

  output logic             init_done
);

  // --------------------------------------------------------------------------
  // Commands as {cs_n, ras_n, cas_n, we_n}
  // --------------------------------------------------------------------------

  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Burst length 1, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_000;

  typedef enum logic [3:0] {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    SETTLE,
    IDLE,
    DECODE,
    OPEN_ROW,
    ACTIVATE,
    COLUMN,
    REFRESH_PRECHARGE,
    REFRESH
  } state_t;

  state_t state;

  logic [14:0] power_up_count;
  logic [3:0]  wait_count, wait_next;
  logic        wait_done;
  logic [3:0]  refresh_left;
  logic        refreshes_done;
  logic        activated;

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][2:0]  ras_count;
  logic [1:0]       recovery_count;
  logic [2:0]       turnaround_count;

  // --------------------------------------------------------------------------
  // Refresh timer
  // --------------------------------------------------------------------------

  logic [10:0] refresh_timer;
  logic        refresh_pending;
  logic        refresh_issue;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer   <= 11'(REFRESH_INTERVAL - 1);
      refresh_pending <= 1'b0;
    end else begin
      if (refresh_timer == 0)
        refresh_timer <= 11'(REFRESH_INTERVAL - 1);
      else
        refresh_timer <= refresh_timer - 1'b1;

      if (!init_done || refresh_issue)
        refresh_pending <= 1'b0;
      else if (refresh_timer == 0)
        refresh_pending <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Client choice
  // --------------------------------------------------------------------------

  logic [1:0]  pick;
  logic        pick_valid;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    for (int i = 3; i >= 0; i--)
      if (command_valid[i]) begin
        pick       = 2'(i);
        pick_valid = 1'b1;
      end
  end

  logic        take;
  logic [23:0] pick_address;

  assign pick_address = command_address[pick];

  assign take = state == IDLE && !refresh_pending && pick_valid;

  always_comb begin
    command_ready = '0;
    if (take)
      command_ready[pick] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Current command
  // --------------------------------------------------------------------------

  logic [1:0]  client;
  logic [3:0]  client_select;
  logic        writing;
  logic [1:0]  bank;
  logic [12:0] row;
  logic [8:0]  column;
  logic [6:0]  words_left;

  // Bank and row flags, registered. Each is read only in OPEN_ROW or
  // REFRESH_PRECHARGE, which come at least a cycle after the command or the
  // bank state last changed. No timer is loaded in the cycle before either
  // state, so a timer at 1 or below there reads 0 where the flag is used.
  logic row_hit, row_conflict, precharge_ready, banks_closable;

  // The rows are compared on a carry chain, because ~(a ^ b) + 1 carries
  // out of its top bit exactly when a equals b. Synthesis keeps the chain as
  // written, where a tree of LUTs for the 13 bits came out up to eight
  // levels deep in the whole chip.
  logic [12:0] selected_row;
  logic [13:0] row_carry;

  assign selected_row = bank_row[bank];
  assign row_carry    = {1'b0, ~(selected_row ^ row)} + 14'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_hit         <= 1'b0;
      row_conflict    <= 1'b0;
      precharge_ready <= 1'b0;
      banks_closable  <= 1'b0;
    end else begin
      row_hit         <= bank_open[bank] && row_carry[13];
      row_conflict    <= bank_open[bank] && !row_carry[13];
      precharge_ready <= ras_count[bank] <= 3'd1 && recovery_count <= 2'd1;
      banks_closable  <= ras_count[0] <= 3'd1 && ras_count[1] <= 3'd1 && ras_count[2] <= 3'd1
                         && ras_count[3] <= 3'd1 && recovery_count <= 2'd1;
    end

  // --------------------------------------------------------------------------
  // Column slots
  // --------------------------------------------------------------------------

  // A column command is decided from flags registered a cycle ahead and the
  // chosen client's write_valid alone, which keeps the issue two LUT levels
  // from a flop. read_slot and write_slot follow the COLUMN state exactly,
  // write_slot with the read to write spacing met, and last_word marks the
  // command's last column.
  logic        read_slot, write_slot, last_word;
  logic        column_entry, write_stay;
  logic        column_write, column_read, column_issue;
  logic        client_word_valid;
  logic [31:0] client_word;

  always_comb begin
    client_word = '0;
    for (int c = 0; c < 4; c++)
      if (client_select[c])
        client_word = client_word | write_data[c];
  end

  assign client_word_valid = (write_valid & client_select) != '0;

  assign column_write = write_slot && client_word_valid;
  assign column_read  = read_slot;
  assign column_issue = column_read || column_write;

  assign write_ready = write_slot ? client_select : '0;

  // A read command issues a column in every cycle of its column phase, and
  // a write command in every write slot with a word
  assign column_entry = (state == OPEN_ROW && row_hit) || (state == ACTIVATE && wait_done && activated);
  assign write_stay   = state == COLUMN && !(column_write && last_word);

  // writing is fixed from the take to the end of the command, and no read
  // is issued while it is set, so the spacing counter only counts down here
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      read_slot  <= !writing && (column_entry || (read_slot && !last_word));
      write_slot <= writing && (column_entry || write_stay) && turnaround_count <= 3'd1;
    end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic init_refresh, mode_load, settle_end;
  logic row_activate, row_precharge, refresh_precharge;

  assign init_refresh      = state == INIT_REFRESH && wait_done && !refreshes_done;
  assign mode_load         = state == INIT_REFRESH && wait_done && refreshes_done;
  assign settle_end        = state == SETTLE && wait_done;
  assign row_activate      = state == OPEN_ROW && !row_hit && !row_conflict;
  assign row_precharge     = state == OPEN_ROW && row_conflict && precharge_ready;
  assign refresh_precharge = state == REFRESH_PRECHARGE && banks_closable;
  assign refresh_issue     = state == REFRESH && wait_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= POWER_UP;
    else
      case (state)
        POWER_UP:
          if (power_up_count == 0)
            state <= INIT_PRECHARGE;

        INIT_PRECHARGE:
          state <= INIT_REFRESH;

        INIT_REFRESH:
          if (mode_load)
            state <= SETTLE;

        SETTLE:
          if (wait_done)
            state <= IDLE;

        IDLE:
          if (refresh_pending)
            state <= REFRESH_PRECHARGE;
          else if (pick_valid)
            state <= DECODE;

        DECODE:
          state <= OPEN_ROW;

        OPEN_ROW:
          if (row_hit)
            state <= COLUMN;
          else if (row_activate || row_precharge)
            state <= ACTIVATE;

        // Entered after a precharge, so the row is activated next, or
        // after an activation, so the column commands follow
        ACTIVATE:
          if (wait_done) begin
            if (activated)
              state <= COLUMN;
            else
              state <= OPEN_ROW;
          end

        COLUMN:
          if (column_issue && last_word)
            state <= IDLE;

        REFRESH_PRECHARGE:
          if (banks_closable)
            state <= REFRESH;

        REFRESH:
          if (wait_done)
            state <= SETTLE;

        default:
          state <= IDLE;
      endcase

  // wait_count is loaded with T - 1 where the same state issues the next
  // command, and with T - 2 where a state change comes first. Its zero
  // flag is registered with it.
  always_comb
    if (state == INIT_PRECHARGE || refresh_precharge)
      wait_next = 4'(T_RP - 1);
    else if (init_refresh || refresh_issue)
      wait_next = 4'(T_RFC - 1);
    else if (mode_load)
      wait_next = 4'(T_MRD - 1);
    else if (row_activate)
      wait_next = 4'(T_RCD - 2);
    else if (row_precharge)
      wait_next = 4'(T_RP - 2);
    else if (!wait_done)
      wait_next = wait_count - 1'b1;
    else
      wait_next = wait_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      power_up_count <= 15'(INIT_CYCLES);
      wait_count     <= '0;
      wait_done      <= 1'b1;
      refresh_left   <= '0;
      refreshes_done <= 1'b1;
      activated      <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      if (state == POWER_UP)
        power_up_count <= power_up_count - 1'b1;

      wait_count <= wait_next;
      wait_done  <= wait_next == 0;

      if (state == INIT_PRECHARGE) begin
        refresh_left   <= 4'(INIT_REFRESHES);
        refreshes_done <= INIT_REFRESHES == 0;
      end else if (init_refresh) begin
        refresh_left   <= refresh_left - 1'b1;
        refreshes_done <= refresh_left == 4'd1;
      end

      if (row_activate)
        activated <= 1'b1;
      else if (row_precharge)
        activated <= 1'b0;

      if (settle_end)
        init_done <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  // The chosen client's command is loaded in every idle cycle and held from
  // the cycle it is taken, so that no field register has the take in its
  // enable
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      client        <= '0;
      client_select <= '0;
      writing       <= 1'b0;
      bank          <= '0;
      row           <= '0;
      column        <= '0;
      words_left    <= '0;
      last_word     <= 1'b0;
    end else begin
      if (state == IDLE) begin
        client        <= pick;
        client_select <= 4'b0001 << pick;
        writing       <= command_write[pick];
        bank          <= pick_address[10:9];
        row           <= pick_address[23:11];
        column        <= pick_address[8:0];
        words_left    <= command_words[pick];
      end

      if (state == DECODE)
        last_word <= words_left == 7'd1;

      if (column_issue) begin
        column     <= column + 1'b1;
        words_left <= words_left - 1'b1;
        last_word  <= words_left == 7'd2;
      end
    end

  // --------------------------------------------------------------------------
  // Bank timers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_open        <= '0;
      bank_row         <= '0;
      ras_count        <= '0;
      recovery_count   <= '0;
      turnaround_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (ras_count[b] != 0)
          ras_count[b] <= ras_count[b] - 1'b1;
      if (recovery_count != 0)
        recovery_count <= recovery_count - 1'b1;
      if (turnaround_count != 0)
        turnaround_count <= turnaround_count - 1'b1;

      if (row_activate) begin
        bank_open[bank] <= 1'b1;
        bank_row[bank]  <= row;
        ras_count[bank] <= 3'(T_RAS - 1);
      end
      if (row_precharge)
        bank_open[bank] <= 1'b0;
      if (refresh_precharge)
        bank_open <= '0;

      if (column_write)
        recovery_count <= 2'(T_WR - 1);
      if (column_read)
        turnaround_count <= 3'(READ_TO_WRITE - 1);
    end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // Each command pulls its own low pins down from NOP. The events are
  // exclusive, so exactly one command reaches the pins, and each pin is a
  // single OR of events.
  logic [3:0] command;

  always_comb begin
    command = CMD_NOP;
    if (state == INIT_PRECHARGE || row_precharge || refresh_precharge)
      command &= CMD_PRECHARGE;
    if (init_refresh || refresh_issue)
      command &= CMD_REFRESH;
    if (mode_load)
      command &= CMD_MODE;
    if (row_activate)
      command &= CMD_ACTIVE;
    if (column_read)
      command &= CMD_READ;
    if (column_write)
      command &= CMD_WRITE;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pin_cke      <= 1'b0;
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= CMD_NOP;
      pin_ba       <= '0;
      pin_a        <= '0;
      pin_dqm      <= '1;
      pin_dq_out   <= '0;
      pin_dq_drive <= 1'b0;
    end else begin
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= command;
      pin_dq_drive <= 1'b0;

      // Bank and column are on the address pins for the whole column phase,
      // because the device ignores them in a NOP cycle, and only the command
      // pins wait for the issue
      if (state == COLUMN) begin
        pin_ba <= bank;
        pin_a  <= {4'b0000, column};
      end
      if (column_write)
        pin_dq_drive <= 1'b1;

      // The data register follows the chosen client's word in every write
      // slot. Its value matters only in a cycle with a WRITE, because DQ is
      // released in every other cycle.
      if (write_slot)
        pin_dq_out <= client_word;

      // Initialization
      if (state == POWER_UP)
        pin_cke <= 1'b1;
      if (state == INIT_PRECHARGE)
        pin_a[10] <= 1'b1;
      if (mode_load) begin
        pin_ba <= '0;
        pin_a  <= MODE_WORD;
      end

      // Byte masks stay low from here, because every client writes whole
      // words and a read needs DQM low in the cycle after its command.
      if (settle_end)
        pin_dqm <= '0;

      // Row commands and refresh
      if (row_activate) begin
        pin_ba <= bank;
        pin_a  <= row;
      end
      if (row_precharge) begin
        pin_ba    <= bank;
        pin_a[10] <= 1'b0;
      end
      if (refresh_precharge)
        pin_a[10] <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // A read issued in cycle k reaches the pins at edge k+2 and is captured by
  // the input registers at edge k+6, then registered once more here.
  logic [READ_LATENCY-2:0]       read_pipe;
  logic [READ_LATENCY-2:0][1:0]  read_client;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pipe   <= '0;
      read_client <= '0;
      read_valid  <= '0;
      read_data   <= '0;
    end else begin
      read_pipe   <= {read_pipe[READ_LATENCY-3:0], column_read};
      read_client <= {read_client[READ_LATENCY-3:0], client};
      read_valid  <= '0;
      if (read_pipe[READ_LATENCY-2])
        read_valid[read_client[READ_LATENCY-2]] <= 1'b1;
      read_data   <= pin_dq_in;
    end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Registered flags against the state they stand for
  // --------------------------------------------------------------------------

  always @(posedge clk)
    if (rst_n) begin
      if (read_slot != (state == COLUMN && !writing)
          || write_slot != (state == COLUMN && writing && turnaround_count == 0))
        $fatal(1, "sdram_controller: column slots differ from the state");
      if (state == COLUMN && last_word != (words_left == 7'd1))
        $fatal(1, "sdram_controller: last_word differs from the word count");
      if (state == OPEN_ROW && (row_hit != (bank_open[bank] && bank_row[bank] == row)
                                || row_conflict != (bank_open[bank] && bank_row[bank] != row)
                                || precharge_ready != (ras_count[bank] == 0 && recovery_count == 0)))
        $fatal(1, "sdram_controller: bank flags differ from the bank state");
      if (state == REFRESH_PRECHARGE && banks_closable != (ras_count == '0 && recovery_count == '0))
        $fatal(1, "sdram_controller: banks_closable differs from the counters");
      if (wait_done != (wait_count == 0) || refreshes_done != (refresh_left == 0))
        $fatal(1, "sdram_controller: a zero flag differs from its counter");
    end
`endif

endmodule
