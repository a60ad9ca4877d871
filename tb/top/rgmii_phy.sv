// ============================================================================
// rgmii_phy.sv
// Gigabit PHY model on the RGMII and management pins
// ============================================================================

`timescale 1ps/1ps

module rgmii_phy
  import top_bench_pkg::*;
#(
  parameter int PHY_ADDRESS = 1,
  parameter bit DRIVE_RX    = 1
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       reset_n
);

  // ==========================================================================
  // Receive clock
  // ==========================================================================

  // Data change a quarter period ahead of each RXC edge, as a PHY with its
  // internal receive delay delivers them (centred). skew_ps is the time from
  // a data change to the RXC edge that samples it.
  bit  link_up       = 1;
  bit  verbose       = 0;
  real ppm          = 0.0;
  real ppm_limit    = 100.0;
  real drift_step   = 10.0;
  int  drift_ns     = 2000;
  bit  drift_enable = 1;
  int  skew_ps      = 2000;
  int  gap_bytes    = 12;

  bit  stop_request = 0;
  int  stop_hold_ns;
  real stop_ppm;
  int  stop_phase_ps;
  int  stops        = 0;
  int  frames_cut   = 0;
  int  frames_sent  = 0;
  int  frames_queued = 0;
  bit  clock_running = 0;

  // With stop_loses set, the host's frames still reach the PHY at line rate
  // while RXC is stopped and are lost there. Otherwise they wait for RXC.
  bit  stop_loses   = 0;
  bit  losing       = 0;

  real next_edge;

  // Idle bytes still owed after the last frame
  int  idle_left    = 0;
  bit  in_frame     = 0;
  int  frame_bytes  = 0;
  int  frame_type   = -1;
  realtime frame_start = 0;

  // Result acknowledgement offset of the frame on the line, and the furthest
  // one that reached the board in a whole frame. Job chunks carry the offset
  // of the time they were queued, so a chunk can arrive with an older one.
  logic [31:0] frame_ack     = '0;
  logic [31:0] delivered_ack = '0;

  // Frames queued by send_frame_ahead that have not started
  int  frames_ahead = 0;

  task automatic wait_until(input real edge_time);
    real now;
    now = $realtime;
    if (edge_time > now) #(edge_time - now);
  endtask

  task automatic next_byte(output logic [7:0] value, output logic valid);
    if (!in_frame && (idle_left > 0 || to_board.size() == 0)) begin
      if (idle_left > 0) idle_left--;
      value = 8'h00;
      valid = 1'b0;
    end else begin
      int item;
      item = to_board.pop_front();
      if (item == FRAME_END) begin
        in_frame  = 0;
        idle_left = gap_bytes - 1;
        frames_queued--;
        if (!losing) begin
          frames_sent++;
          if (frame_ack - delivered_ack < 32'h8000_0000) delivered_ack = frame_ack;
        end
        value = 8'h00;
        valid = 1'b0;
      end else begin
        if (!in_frame) begin
          frame_bytes = 0;
          frame_type  = -1;
          frame_start = $realtime;
          if (frames_ahead > 0) frames_ahead--;
        end
        in_frame = 1;
        frame_bytes++;
        if (frame_bytes == 23) frame_type = item;
        if (frame_bytes >= 27 && frame_bytes <= 30) frame_ack = {frame_ack[23:0], 8'(item)};
        value = 8'(item);
        valid = 1'b1;
      end
    end
  endtask

  // Rest of a frame cut by a clock stop
  task automatic drop_frame();
    if (in_frame) begin
      while (to_board.size() > 0 && to_board[0] != FRAME_END) void'(to_board.pop_front());
      if (to_board.size() > 0) void'(to_board.pop_front());
      frames_queued--;
      in_frame = 0;
      frames_cut++;
    end
    idle_left = gap_bytes;
  endtask

  initial begin
    logic [7:0] value;
    logic       valid;
    real        half;

    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;
    if (!DRIVE_RX) wait (0);
    #($urandom_range(7999) + 1);
    ppm = real'($urandom_range(200)) - 100.0;
    next_edge = $realtime;
    clock_running = 1;

    forever begin
      if (stop_request) begin
        clock_running = 0;
        stops++;
        if (verbose) $display("[%0t] phy: RXC stopped for %0d ns", $time, stop_hold_ns);
        if (stop_loses) begin
          losing = 1;
          repeat ((stop_hold_ns * 1000 + stop_phase_ps) / 8000) begin
            next_byte(value, valid);
            #8000;
          end
          #((stop_hold_ns * 1000 + stop_phase_ps) % 8000);
          losing = 0;
        end else
          #(stop_hold_ns * 1000 + stop_phase_ps);
        drop_frame();
        ppm = stop_ppm;
        next_edge = $realtime;
        stop_request = 0;
        clock_running = 1;
        if (verbose) $display("[%0t] phy: RXC restarted at %0.1f ppm", $time, ppm);
      end

      half = 4000.0 / (1.0 + ppm * 1.0e-6);
      next_byte(value, valid);

      rxd    = value[3:0];
      rx_ctl = valid;
      wait_until(next_edge + real'(skew_ps));
      rxc = 1'b1;
      wait_until(next_edge + half);

      // A stop between the edges leaves RX_CTL high in mid-frame
      if (stop_request) begin
        next_edge = next_edge + half;
        continue;
      end

      rxd    = value[7:4];
      rx_ctl = valid;
      wait_until(next_edge + half + real'(skew_ps));
      rxc = 1'b0;
      next_edge = next_edge + 2.0 * half;
      wait_until(next_edge);
    end
  end

  // Frequency drift inside the limit, a random walk
  initial forever begin
    #(drift_ns * 1000);
    if (drift_enable && clock_running) begin
      ppm = ppm + (real'($urandom_range(200)) - 100.0) / 100.0 * drift_step;
      if (ppm > ppm_limit) ppm = ppm_limit;
      if (ppm < -ppm_limit) ppm = -ppm_limit;
    end
  end

  // Stop RXC for hold_ns at the next byte boundary, drop the rest of the
  // frame on the line and restart with another frequency and phase
  task automatic stop_clock(input int hold_ns, input real new_ppm, input int phase_ps);
    stop_hold_ns  = hold_ns;
    stop_ppm      = new_ppm;
    stop_phase_ps = phase_ps;
    stop_request  = 1;
    wait (!stop_request);
  endtask

  // Frames not yet started are removed, as a host does when it sees the
  // board reset
  function automatic void drop_queued();
    int keep;
    keep = 0;
    if (in_frame) begin
      while (keep < to_board.size() && to_board[keep] != FRAME_END) keep++;
      keep++;
    end
    while (to_board.size() > keep) void'(to_board.pop_back());
    frames_queued = in_frame ? 1 : 0;
    frames_ahead  = 0;
  endfunction

  // Preamble, frame and end marker, put into the queue at a position
  function automatic void queue_frame(input byte unsigned frame[$], input int position);
    int items[$];
    repeat (7) items.push_back(8'h55);
    items.push_back(8'hD5);
    foreach (frame[i]) items.push_back(int'(frame[i]));
    items.push_back(FRAME_END);
    foreach (items[i]) to_board.insert(position + i, items[i]);
    frames_queued++;
  endfunction

  function automatic void send_frame(input byte unsigned frame[$]);
    queue_frame(frame, to_board.size());
  endfunction

  // A frame put ahead of those waiting, behind the frame on the line and
  // the frames put ahead before it, as from a host's second transmit queue
  function automatic void send_frame_ahead(input byte unsigned frame[$]);
    int position, ends;
    position = 0;
    ends     = 0;
    while (ends < frames_ahead + (in_frame ? 1 : 0)) begin
      if (to_board[position] == FRAME_END) ends++;
      position++;
    end
    queue_frame(frame, position);
    frames_ahead++;
  endfunction

  function automatic int frames_waiting();
    return frames_queued;
  endfunction

  // ==========================================================================
  // Transmit checker
  // ==========================================================================

  // Assumed PHY input figures with its transmit delay disabled
  localparam int TX_SETUP_PS = 1000;
  localparam int TX_HOLD_PS  = 800;

  logic [3:0]  rise_data;
  logic        rise_enable;
  bit          tx_active = 0;
  bit          tx_seen_frame = 0;
  int          tx_gap = 0;
  int          tx_frames = 0;
  int          tx_bad = 0;
  int          frames_lost = 0;
  longint      result_end_sent = 0;
  longint      result_bytes_again = 0;
  byte unsigned tx_bytes[$];
  realtime     tx_change = 0, tx_edge = 0;

  always @(txd or tx_ctl) begin
    if ($realtime - tx_edge < TX_HOLD_PS && tx_edge > 0)
      fail("PHY", $sformatf("TXD or TX_CTL changed %0t ps after a TXC edge, hold is %0d ps",
                            $realtime - tx_edge, TX_HOLD_PS));
    tx_change = $realtime;
  end

  always @(posedge txc or negedge txc) begin
    if ($realtime - tx_change < TX_SETUP_PS && tx_edge > 0 && reset_n)
      fail("PHY", $sformatf("TXD or TX_CTL changed %0t ps before a TXC edge, setup is %0d ps",
                            $realtime - tx_change, TX_SETUP_PS));
    tx_edge = $realtime;
  end

  always @(posedge txc) begin
    rise_data   = txd;
    rise_enable = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] value;
    value = {txd, rise_data};
    if (tx_ctl != rise_enable)
      fail("PHY", "TX_ER asserted");

    if (rise_enable) begin
      if (!tx_active && tx_seen_frame && tx_gap < 12)
        fail("PHY", $sformatf("inter-frame gap of %0d bytes", tx_gap));
      tx_active = 1;
      tx_bytes.push_back(value);
    end else begin
      if (tx_active) check_frame();
      tx_active = 0;
      tx_gap++;
    end
  end

  task automatic check_frame();
    logic [31:0] crc;
    int          length;
    bit          good;

    good   = 1;
    length = tx_bytes.size();
    tx_seen_frame = 1;
    tx_gap = 0;

    if (length < 8 + 64) begin
      fail("PHY", $sformatf("frame of %0d bytes with preamble, below the minimum", length));
      good = 0;
    end
    for (int i = 0; i < 7 && i < length; i++)
      if (tx_bytes[i] != 8'h55) begin
        fail("PHY", $sformatf("preamble byte %0d is %02x", i, tx_bytes[i]));
        good = 0;
        break;
      end
    if (length > 7 && tx_bytes[7] != 8'hD5) begin
      fail("PHY", $sformatf("start delimiter is %02x", tx_bytes[7]));
      good = 0;
    end

    if (good) begin
      crc = 32'hFFFF_FFFF;
      for (int i = 8; i < length - 4; i++) crc = crc32_byte(crc, tx_bytes[i]);
      crc = ~crc;
      if ({tx_bytes[length-1], tx_bytes[length-2], tx_bytes[length-3], tx_bytes[length-4]} != crc) begin
        fail("PHY", $sformatf("FCS %02x%02x%02x%02x, expected %08x", tx_bytes[length-1],
                              tx_bytes[length-2], tx_bytes[length-3], tx_bytes[length-4], crc));
        good = 0;
      end
    end

    // Result stream bytes that the board sends a second time, whether the
    // first copy reached the host or was lost with the link
    if (good && length >= 8 + 14 + 16 + 4 && tx_bytes[22] == 8'h81) begin
      longint offset, stream_end;
      offset     = longint'({tx_bytes[26], tx_bytes[27], tx_bytes[28], tx_bytes[29]});
      stream_end = offset + longint'({tx_bytes[32], tx_bytes[33]});
      if (offset < result_end_sent)
        result_bytes_again += (stream_end < result_end_sent ? stream_end : result_end_sent) - offset;
      if (stream_end > result_end_sent) result_end_sent = stream_end;
    end

    // Frames sent while the link is down are lost
    if (good && !link_up)
      frames_lost++;
    else if (good) begin
      for (int i = 8; i < length - 4; i++) to_host.push_back(int'(tx_bytes[i]));
      to_host.push_back(FRAME_END);
      frames_to_host++;
      tx_frames++;
    end else if (!good)
      tx_bad++;
    tx_bytes.delete();
  endtask

  // ==========================================================================
  // Management
  // ==========================================================================

  int  link_delay_ns = 2000;
  bit  link_ready = 0;
  int  mdio_reads = 0;

  always @(reset_n) begin
    link_ready = 0;
    if (reset_n) begin
      #(link_delay_ns * 1000);
      if (reset_n) link_ready = 1;
    end
  end

  logic        mdio_drive = 0, mdio_value = 1;
  int          preamble_ones = 0;
  int          frame_bit = -1;
  logic [12:0] mdio_command;
  logic [15:0] mdio_data;
  bit          mdio_answer = 0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  // Bit 0 is the first start bit. The PHY samples on the rising MDC edge and
  // drives the turnaround zero and the data 20 ns after it.
  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (frame_bit < 0) begin
      if (sample === 1'b1)
        preamble_ones++;
      else begin
        if (preamble_ones >= 32) begin
          frame_bit    = 0;
          mdio_command = '0;
        end
        preamble_ones = 0;
      end
    end else begin
      frame_bit++;
      if (frame_bit <= 13) mdio_command = {mdio_command[11:0], sample};
      if (frame_bit == 13) begin
        if (mdio_command[12] !== 1'b1)
          fail("PHY", "MDIO start bits are not 01");
        mdio_answer = mdio_command[11:10] == 2'b10 && mdio_command[9:5] == 5'(PHY_ADDRESS);
        if (mdio_answer) begin
          mdio_reads++;
          if (verbose)
            $display("[%0t] phy: MDIO read of %0d, link %0d", $time, mdio_command[4:0], link_up && link_ready && reset_n);
          case (mdio_command[4:0])
            5'd1:    mdio_data = {13'b0111_1001_0010_1, link_up && link_ready && reset_n, 2'b01};
            default: mdio_data = 16'h0000;
          endcase
        end
      end
      #20000;
      if (mdio_answer && frame_bit == 14) begin
        mdio_drive = 1;
        mdio_value = 1'b0;
      end else if (mdio_answer && frame_bit >= 15 && frame_bit <= 30)
        mdio_value = mdio_data[30 - frame_bit];
      else if (frame_bit >= 31 || (!mdio_answer && frame_bit >= 13)) begin
        mdio_drive  = 0;
        mdio_answer = 0;
        frame_bit   = -1;
      end
    end
  end

endmodule
