// ============================================================================
// host_socket.svh
// Lock-step service of the host program's simulation transport
// ============================================================================

  import "DPI-C" function int  host_socket_listen(input string path);
  import "DPI-C" function int  host_socket_accept(input string bench, input longint now);
  import "DPI-C" function void host_socket_unlisten();
  import "DPI-C" function int  host_socket_next(output longint deadline);
  import "DPI-C" function int  host_socket_frame_bytes();
  import "DPI-C" function int  host_socket_frame_byte(input int index);
  import "DPI-C" function void host_socket_put_byte(input int value);
  import "DPI-C" function int  host_socket_send_frame(input longint now);
  import "DPI-C" function int  host_socket_send_time(input longint now);
  import "DPI-C" function void host_socket_close();

  localparam int SOCKET_SEND = 1;
  localparam int SOCKET_RUN  = 2;
  localparam int SOCKET_QUIT = 3;

  string host_socket_path = "";
  int    socket_frames_in = 0;
  int    socket_frames_out = 0;
  int    socket_frames_link_down = 0;

  // Planted: one payload byte of the n-th board frame of one type
  // (RESULT_DATA unless given) inverted after the FCS check, so the program
  // must report a wrong record or trace word
  int     plant_result = 0;
  int     plant_byte   = 9;
  int     plant_type   = 'h81;
  int     result_frames_out = 0;

  // Scripted link loss: the PHY's link bit falls and RXC stops briefly, which
  // cuts the frame on the line, as in the link_loss test
  longint link_loss_at_us = -1;
  int     link_loss_us    = 100;

  initial begin
    if ($value$plusargs("link_loss_at_us=%d", link_loss_at_us) && link_loss_at_us >= 0) begin
      void'($value$plusargs("link_loss_us=%d", link_loss_us));
      #(link_loss_at_us * 1_000_000);
      $display("[%0t] host socket: link loss for %0d us", $time, link_loss_us);
      phy.link_up = 0;
      phy.stop_clock(100, phy.ppm, 0);
      #(longint'(link_loss_us) * 1_000_000);
      phy.link_up = 1;
      $display("[%0t] host socket: link up", $time);
    end
  end

  // Scripted write of SYS_CONTROL.CORE_RESET from the host's address, as
  // another process on the host makes it while the program sends jobs. The
  // acknowledgement offset of 0 is below the ring's and is ignored.
  longint core_reset_at_us = -1;

  initial begin
    if ($value$plusargs("socket_core_reset_at_us=%d", core_reset_at_us) && core_reset_at_us >= 0) begin
      byte unsigned frame[$];
      logic [31:0]  crc;
      #(core_reset_at_us * 1_000_000);
      for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8*i +: 8]);
      for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
      frame = {frame, 8'h88, 8'hB5, 8'h03, 8'h00, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01};
      while (frame.size() < 60) frame.push_back(8'h00);
      crc = 32'hFFFF_FFFF;
      foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
      $display("[%0t] host socket: REG_WRITE of SYS_CONTROL.CORE_RESET from the host address", $time);
      phy.send_frame(frame);
    end
  end

  task automatic host_socket_frame_to_board();
    byte unsigned frame[$];
    logic [31:0]  crc;
    for (int i = 0; i < host_socket_frame_bytes(); i++) frame.push_back(8'(host_socket_frame_byte(i)));
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    socket_frames_in++;
    if (phy.link_up)
      phy.send_frame(frame);
    else
      socket_frames_link_down++;
  endtask

  // The board's good frames, FCS removed by the PHY model; frames with a
  // bad FCS never reach to_host and are counted there
  task automatic host_socket_run(input longint unsigned deadline);
    while (frames_to_host == 0 && $time < deadline) begin
      longint unsigned step;
      step = deadline - $time;
      #(step > 8000 ? 8000 : step);
    end
    if (frames_to_host > 0) begin
      int position = 0;
      bit planted  = 0;
      if (to_host.size() > 14 && to_host[14] == plant_type) begin
        result_frames_out++;
        planted = result_frames_out == plant_result;
      end
      while (to_host[0] != FRAME_END) begin
        int value = to_host.pop_front();
        if (planted && position == 30 + plant_byte) value = value ^ 'hFF;
        host_socket_put_byte(value);
        position++;
      end
      void'(to_host.pop_front());
      frames_to_host--;
      socket_frames_out++;
      if (host_socket_send_frame($time) != 0) fail("BENCH", "host socket closed in a RUN");
    end else if (host_socket_send_time($time) != 0)
      fail("BENCH", "host socket closed in a RUN");
  endtask

  task automatic serve_host_socket();
    longint deadline;
    int     kind;
    int     connections = 1;
    host_model_off = 1;
    void'($value$plusargs("socket_plant_result=%d", plant_result));
    void'($value$plusargs("socket_plant_byte=%d", plant_byte));
    void'($value$plusargs("socket_plant_type=%h", plant_type));
    void'($value$plusargs("host_connections=%d", connections));
    button_n = 0;
    #2_000_000;
    button_n = 1;
    if (host_socket_listen(host_socket_path) != 0) begin
      fail("BENCH", "host socket not opened");
      return;
    end

    // Connections one after the other, with simulated time held between them
    for (int connection = 1; connection <= connections; connection++) begin
      if (host_socket_accept($sformatf("tb_top, ring of %0d bytes", RING_BYTES), $time) != 0) begin
        fail("BENCH", "host socket connection not taken");
        break;
      end
      if (connection == connections) host_socket_unlisten();
      forever begin
        kind = host_socket_next(deadline);
        if (kind == SOCKET_SEND)
          host_socket_frame_to_board();
        else if (kind == SOCKET_RUN)
          host_socket_run(deadline);
        else if (kind == SOCKET_QUIT)
          break;
        else begin
          fail("BENCH", "host socket connection lost");
          break;
        end
      end
      host_socket_close();
      if (kind != SOCKET_QUIT) break;
      if (connections > 1) $display("[%0t] host socket: connection %0d of %0d ended", $time, connection, connections);
    end
    host_socket_unlisten();
    $display("[%0t] host socket: %0d frames to the board (%0d lost with the link down), %0d to the host",
             $time, socket_frames_in, socket_frames_link_down, socket_frames_out);
  endtask
