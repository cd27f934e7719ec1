diff --git a/tb/lbist_hub_tb.sv b/tb/lbist_hub_tb.sv
index 965d360..b6802c3 100644
--- a/tb/lbist_hub_tb.sv
+++ b/tb/lbist_hub_tb.sv
@@ -58,6 +58,7 @@ module lbist_hub_tb;
   real quarter;
   longint cycle = 0;
   longint watchdog_limit = 400000;
+  longint run_begin = 0;
   string test;
 
   // DUT PORTS
@@ -313,10 +314,34 @@ module lbist_hub_tb;
       require(!irq, "irq is 1 during rst_n");
   end
 
+  // IRQ EDGES
+  // Sampled after the wavefront agent has counted the cycle, so that each entry is the edge at
+  // which irq changed, in the agent's numbering of edges.
+  longint irq_rises [$];
+  longint irq_falls [$];
+  bit irq_high = 0;
+
+  always begin
+    @(negedge clk);
+    #(quarter * 1.5);
+    if (irq === 1'b1 && !irq_high)
+      irq_rises.push_back(u_wave.now - 1);
+    if (irq !== 1'b1 && irq_high)
+      irq_falls.push_back(u_wave.now - 1);
+    irq_high = irq === 1'b1;
+  end
+
+  function automatic longint first_edge(longint edges[$], longint after);
+    foreach (edges[i])
+      if (edges[i] > after)
+        return edges[i];
+    return -1;
+  endfunction
+
   // WATCHDOG
   always @(posedge clk) begin
     cycle <= cycle + 1;
-    if (cycle > watchdog_limit)
+    if (cycle > run_begin + watchdog_limit)
       bench_fail($sformatf("watchdog: run %s passed %0d cycles", test, watchdog_limit));
   end
 
@@ -818,6 +843,25 @@ module lbist_hub_tb;
     clear_summary_expectation();
   endtask
 
+  // Runs named together share one simulation, and each later run starts from a core reset
+  // with the neighbours idle and ready.
+  task automatic restart();
+    axi_sync();
+    for (int p = 0; p < 4; p++) begin
+      u_wave.stop(p);
+      u_wave.hold_ready(p, 0);
+      u_wave.set_ready(p, 100);
+      u_wave.set_ready_pattern(p, '0, 0);
+    end
+    u_axi.stall_percent = 0;
+    u_axi.data_delay = 0;
+    core_reset(20);
+    cycles(12);
+    for (int p = 0; p < 4; p++)
+      u_wave.clear_received(p);
+    clear_summary_expectation();
+  endtask
+
   // LINK SET-UPS
   function automatic void random_flips(int r, int g, int count, int prbs_length);
     for (int i = 0; i < count; i++) begin
@@ -1063,7 +1107,7 @@ module lbist_hub_tb;
       check(u_wave.received_count(p) == 1, $sformatf("port %0d carried only the start", p));
     expect_top(WF_STATUS, (4'b0110 << 14) | (4'b1000 << 10) | (1 << 9) | wave, "WF_STATUS done",
                32'h3FEFF);
-    expect_top(IRQ_STATUS, 2, "IRQ_STATUS wave done");
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS wave done and w silent");
 
     // the late packet and end of silent w are counted, the holds of e are not
     expect_top(WF_DROPPED, 24, "WF_DROPPED late packet of a silent input");
@@ -1166,7 +1210,7 @@ module lbist_hub_tb;
     // reset values
     expect_top(HUB_ID, 0, "HUB_ID after rst_n");
     expect_top(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
-    expect_top(IRQ_STATUS, 0, "IRQ_STATUS after rst_n", 32'h5);
+    expect_top(IRQ_STATUS, 0, "IRQ_STATUS after rst_n", 32'hD);
     expect_top(MARCH_LAST, 0, "MARCH_LAST after rst_n");
     expect_top(WF_CTRL, 0, "WF_CTRL after rst_n");
     expect_top(WF_TIMEOUT, 4096, "WF_TIMEOUT after rst_n");
@@ -1506,7 +1550,7 @@ module lbist_hub_tb;
     expect_top(MARCH_FAIL_ADDR, 2, "MARCH_FAIL_ADDR");
     expect_top(MARCH_FAIL_COUNT, 7, "MARCH_FAIL_COUNT with a timeout and two stuck cells");
     expect_top(MARCH_DROPPED, 1, "MARCH_DROPPED late response");
-    expect_top(IRQ_STATUS, 1, "IRQ_STATUS March done", 32'h1);
+    expect_top(IRQ_STATUS, 1, "IRQ_STATUS March done", 32'h9);
     check(irq, "irq for March done");
     top_write(IRQ_STATUS, 1);
     cycles(4);
@@ -2349,7 +2393,7 @@ module lbist_hub_tb;
     for (int s = 6; s < SLICES; s++)
       wait_status(s, 32'h7, 32'h4, 2000, "done");
     check_all_summary();
-    expect_top(IRQ_STATUS, 32'h6, "IRQ_STATUS record and wave done", 32'h7);
+    expect_top(IRQ_STATUS, 32'h6, "IRQ_STATUS record and wave done", 32'hF);
   endtask
 
   // RUN: REGISTERS
@@ -2381,7 +2425,7 @@ module lbist_hub_tb;
     top_write(HUB_ID, 32'hFFFF_FFFF);
     expect_top(HUB_ID, 32'hFF, "HUB_ID width");
     top_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_top(IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
+    expect_top(IRQ_ENABLE, 32'hF, "IRQ_ENABLE width");
     top_write(MARCH_SELECT, 32'hFFFF_FFFF);
     expect_top(MARCH_SELECT, 32'h3FF, "MARCH_SELECT width");
     top_write(MARCH_LAST, 32'hDEAD_BEEF);
@@ -2426,7 +2470,7 @@ module lbist_hub_tb;
     expect_top(IRQ_STATUS, 0, "IRQ_STATUS after writes to unmapped addresses");
     expect_top(WF_STATUS, 0, "WF_STATUS after writes to unmapped addresses");
     top_write(HUB_ID, 32'hFF);
-    top_write(IRQ_ENABLE, 32'h7);
+    top_write(IRQ_ENABLE, 32'hF);
     top_write(MARCH_SELECT, 32'h3FF);
     top_write(MARCH_LAST, 32'hDEAD_BEEF);
     top_write(MARCH_TIMEOUT, 32'h3FF);
@@ -2517,11 +2561,391 @@ module lbist_hub_tb;
     expect_top(WF_STATUS, 32'h11, "WF_STATUS the root ignores a start", 32'hFF);
     cycles(10);
     check(irq, "irq for wave done");
-    expect_top(IRQ_STATUS, 2, "IRQ_STATUS wave done", 32'h3);
+    expect_top(IRQ_STATUS, 2, "IRQ_STATUS wave done", 32'hB);
     top_write(IRQ_ENABLE, 0);
     cycles(4);
     check(!irq, "irq off when disabled");
-    expect_top(IRQ_STATUS, 2, "IRQ_STATUS kept while disabled", 32'h3);
+    expect_top(IRQ_STATUS, 2, "IRQ_STATUS kept while disabled", 32'hB);
+  endtask
+
+  // RUN: SILENT INPUT INTERRUPT
+  // Every wave here opens on a start taken at a planned edge from a port that is not expected, so
+  // the silent mark, and with it irq, falls a fixed number of edges after that start. The bench
+  // can't see the status edge itself. It measures where reads of IRQ_STATUS and WF_STATUS first
+  // see a bit against the irq rise, and holds the silent bit to the offset of the wave done bit.
+  logic [7:0] silent_wave = 8'h30;
+  longint silent_delay;     // irq rise less start edge and WF_TIMEOUT, silent input
+  longint done_delay;       // the same, wave done
+  longint clear_delay;      // from a write handshake to the edge at which IRQ_STATUS clears
+  int axi_parity;
+  longint read_lead;        // from posting a read to its handshake
+  longint write_lead;
+
+  function automatic string port_name(int p);
+    case (p)
+      N: return "n";
+      S: return "s";
+      E: return "e";
+      default: return "w";
+    endcase
+  endfunction
+
+  // A top register access posted at the falling edge after edge post_edge. Its handshake edge
+  // is given in the numbering of the wavefront agent, one below the AXI agent's count.
+  task automatic access_at(bit write, logic [15:0] address, logic [31:0] data, longint post_edge,
+                           output longint handshake, output logic [31:0] read_data);
+    axi_result_t result;
+    axi_sync();
+    do
+      @(negedge clk);
+    while (u_wave.now < post_edge);
+    require(u_wave.now == post_edge, $sformatf("bench: access planned for edge %0d posted at %0d", post_edge,
+                                               u_wave.now));
+    axi_post(make_request(write, address, data, !write, address, EXPECT_OKAY), result);
+    handshake = (write ? u_axi.aw_edge : u_axi.ar_edge) - 1;
+    read_data = result.read_data;
+  endtask
+
+  // first start edge from earliest that puts edge start + offset on an AXI handshake
+  function automatic longint start_for(longint earliest, longint offset);
+    return ((earliest + offset) % 2 == axi_parity) ? earliest : earliest + 1;
+  endfunction
+
+  task automatic silent_setup(logic [3:0] inputs, int parent, int timeout, logic [3:0] enable);
+    top_write(HUB_ID, 8'h6C);
+    top_write(WF_TIMEOUT, timeout);
+    top_write(WF_CTRL, (parent << 8) | (inputs << 4));
+    top_write(IRQ_STATUS, 32'hF);
+    top_write(IRQ_ENABLE, enable);
+    cycles(4);
+    require(!irq, "irq low before the wave");
+    for (int p = 0; p < 4; p++)
+      u_wave.clear_received(p);
+  endtask
+
+  task automatic silent_open(int from, longint start);
+    silent_wave++;
+    u_wave.send_packet(from, one_packet_list(KIND_START, silent_wave, 8'h20, '0), 0, start - 1);
+    wait_sent(from);
+    require(u_wave.last_sent_edge[from] == start, $sformatf("bench: start taken at edge %0d, planned %0d",
+                                                            u_wave.last_sent_edge[from], start));
+  endtask
+
+  // One wave with input p silent and one read whose handshake falls offset edges after the
+  // expected irq rise.
+  task automatic silent_read(int p, int timeout, logic [3:0] enable, longint delay, int offset,
+                             logic [15:0] address, output logic [31:0] data);
+    longint start;
+    longint handshake;
+    longint rise;
+    silent_setup(4'(1 << p), (p + 1) % 4, timeout, enable);
+    start = start_for(u_wave.now + 8, timeout + delay + offset);
+    silent_open((p + 2) % 4, start);
+    access_at(0, address, 0, start + timeout + delay + offset - read_lead, handshake, data);
+    require(handshake == start + timeout + delay + offset,
+            $sformatf("bench: read handshake at edge %0d, planned %0d", handshake, start + timeout + delay + offset));
+    wait_end((p + 1) % 4, 400, "wave of the read sweep");
+    cycles(4);
+    rise = first_edge(irq_rises, start);
+    require(rise == start + timeout + delay, $sformatf("irq rose %0d edges after the start, expected %0d",
+                                                       rise - start, timeout + delay));
+  endtask
+
+  task automatic run_silent_irq();
+    int timeout;
+    int short_timeout;
+    longint start;
+    longint rise;
+    longint fall;
+    longint again;
+    longint handshake;
+    longint reset_begin;
+    longint reset_end;
+    longint hold_edge;
+    longint silent_lag [4];
+    logic [31:0] data;
+    int threshold;
+    int parent;
+    int from;
+    int cut_status;
+    bit cut_done;
+    packet_list streams[];
+    packet_list seen;
+    int holds;
+
+    timeout = 40;
+    short_timeout = 12;
+
+    // handshake leads
+    access_at(0, IRQ_STATUS, 0, u_wave.now + 4, handshake, data);
+    axi_parity = handshake % 2;
+    start = start_for(u_wave.now + 6, 1);
+    access_at(0, IRQ_STATUS, 0, start, handshake, data);
+    read_lead = handshake - start;
+    start = start_for(u_wave.now + 6, 1);
+    access_at(1, IRQ_ENABLE, 0, start, handshake, data);
+    write_lead = handshake - start;
+    check(handshake % 2 == axi_parity, $sformatf("bench: reads lead by %0d edges, writes by %0d", read_lead,
+                                                write_lead));
+
+    // each input alone
+    for (int p = N; p <= W; p++) begin
+      parent = (p + 1) % 4;
+      from = (p + 2) % 4;
+      silent_setup(4'(1 << p), parent, timeout, 4'h8);
+      start = start_for(u_wave.now + 8, p);
+      silent_open(from, start);
+      cycles(8);
+      expect_top(IRQ_STATUS, 0, $sformatf("IRQ_STATUS while %s times out", port_name(p)));
+      expect_top(WF_STATUS, 32'h100 | silent_wave, $sformatf("WF_STATUS while %s times out", port_name(p)),
+                 32'h3FFFF);
+      wait_end(parent, 400, $sformatf("wave with %s silent", port_name(p)));
+      cycles(4);
+      rise = first_edge(irq_rises, start);
+      if (rise < 0)
+        bench_fail($sformatf("no irq for %s silent", port_name(p)));
+      if (p == N)
+        silent_delay = rise - start - timeout;
+      check(rise - start - timeout == silent_delay,
+            $sformatf("irq for %s silent at start + WF_TIMEOUT + %0d, start %0d edges from an AXI edge",
+                      port_name(p), rise - start - timeout, p % 2));
+      expect_top(WF_STATUS, (1 << (10 + p)) | (1 << 9) | silent_wave,
+                 $sformatf("WF_STATUS %s silent, wave done", port_name(p)), 32'h3FEFF);
+      expect_top(IRQ_STATUS, 32'hA, $sformatf("IRQ_STATUS %s silent, wave done", port_name(p)));
+      for (int q = 0; q < 4; q++)
+        if (q != parent)
+          require(u_wave.received_count(q) == 0, $sformatf("port %0d carried a flit with no flood output", q));
+      take_records();
+      streams = new[2];
+      streams[0] = new();
+      streams[0].add_summary(silent_wave, 8'h6C, '0, records_now);
+      streams[1] = one_packet_list(KIND_SILENT, silent_wave, 8'h6C, 44'(p));
+      seen = port_packets(parent, silent_wave, 8'h6C, holds);
+      match_streams(parent, seen, streams, wf_header(KIND_END, silent_wave, 8'h6C, '0), 1,
+                    $sformatf("wave with %s silent", port_name(p)));
+      silent_lag[p] = shown_at(parent, wf_header(KIND_SILENT, silent_wave, 8'h6C, 44'(p))) - rise;
+      if (p == N) begin
+        top_write(IRQ_STATUS, 32'hFFFF_FFF0);
+        expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS after ones written to bits 31:4");
+      end
+
+      // clear
+      axi_sync();
+      access_at(1, IRQ_STATUS, 8, u_wave.now + 4, handshake, data);
+      cycles(6);
+      fall = first_edge(irq_falls, rise);
+      if (fall < 0)
+        bench_fail($sformatf("irq for %s silent not cleared by writing 1", port_name(p)));
+      if (p == N)
+        clear_delay = fall - 1 - handshake;
+      check(fall > handshake && fall - 1 - handshake == clear_delay,
+            $sformatf("irq for %s silent held until the clear, and fell %0d edges after its handshake",
+                      port_name(p), fall - handshake));
+      expect_top(IRQ_STATUS, 2, $sformatf("IRQ_STATUS bit 3 cleared after %s", port_name(p)));
+    end
+    check(silent_delay >= 2 && silent_delay <= 12,
+          $sformatf("irq %0d edges after the start and WF_TIMEOUT", silent_delay));
+
+    // Twelve cycles put the mark inside the own summary, so the silent packet waits behind it
+    // and only the mark can set the bit at the same offset.
+    silent_setup(4'b0100, W, short_timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 0);
+    silent_open(N, start);
+    wait_end(W, 400, "wave with e silent and a short timeout");
+    cycles(4);
+    rise = first_edge(irq_rises, start);
+    check(rise - start - short_timeout == silent_delay,
+          $sformatf("irq for e silent at start + WF_TIMEOUT + %0d with WF_TIMEOUT %0d", rise - start - short_timeout,
+                    short_timeout));
+    check(shown_at(W, wf_header(KIND_SILENT, silent_wave, 8'h6C, 44'(E))) - rise > silent_lag[E] + 4,
+          "bench: the silent packet waited behind the own summary");
+    expect_top(WF_STATUS, (1 << 12) | (1 << 9) | silent_wave, "WF_STATUS e silent, short timeout", 32'h3FEFF);
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent, short timeout");
+
+    // bit 3 not enabled
+    silent_setup(4'b0010, E, timeout, 4'h7);
+    start = start_for(u_wave.now + 8, 1);
+    silent_open(W, start);
+    wait_end(E, 400, "wave with s silent, bits 2 to 0 enabled");
+    cycles(4);
+    rise = first_edge(irq_rises, start);
+    done_delay = rise - start - timeout;
+    check(rise > start + timeout + silent_delay,
+          $sformatf("irq with bit 3 disabled rose at start + WF_TIMEOUT + %0d, for the wave done", done_delay));
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS s silent with bit 3 disabled");
+    silent_setup(4'b1000, N, timeout, 4'h5);
+    start = start_for(u_wave.now + 8, 0);
+    silent_open(S, start);
+    wait_end(N, 400, "wave with w silent, bits 2 and 0 enabled");
+    cycles(10);
+    check(first_edge(irq_rises, start) < 0, "no irq for w silent and the wave done while not enabled");
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS w silent, not enabled");
+    top_write(IRQ_ENABLE, 8);
+    cycles(6);
+    check(irq, "irq for a pending silent bit once enabled");
+    top_write(IRQ_ENABLE, 0);
+    cycles(6);
+    check(!irq, "irq off once disabled");
+
+    // Reads of the wave done bit find where a read first sees a status bit, counted from the
+    // irq rise. The silent bits must appear at the same read offset.
+    threshold = 99;
+    for (int offset = -8; offset <= 2; offset++) begin
+      silent_read(S, timeout, 4'h2, done_delay, offset, IRQ_STATUS, data);
+      if (data[1] && threshold == 99)
+        threshold = offset;
+      require(data[1] == (threshold != 99), "IRQ_STATUS bit 1 lost again in the read sweep");
+      if (threshold != 99 && offset == threshold + 1)
+        break;
+    end
+    check(threshold > -8 && threshold < 2,
+          $sformatf("IRQ_STATUS[1] first read at a handshake %0d edges from the irq rise", threshold));
+    for (int offset = threshold - 1; offset <= threshold; offset++) begin
+      silent_read(N, timeout, 4'h8, silent_delay, offset, IRQ_STATUS, data);
+      check(data[3] == (offset == threshold), $sformatf("IRQ_STATUS[3] read %0d at a handshake %0d edges from the irq rise",
+                                                      data[3], offset));
+      silent_read(N, timeout, 4'h8, silent_delay, offset, WF_STATUS, data);
+      check(data[10] == (offset == threshold), $sformatf("WF_STATUS[10] read %0d at a handshake %0d edges from the irq rise",
+                                                       data[10], offset));
+    end
+
+    // clear against the mark, offsets in edges from the mark to the clear
+    for (int offset = -2; offset <= 2; offset++) begin
+      longint mark_to_handshake;
+      int p;
+      p = offset + 2;
+      if (p > W)
+        p = N;
+      parent = (p + 1) % 4;
+      silent_setup(4'(1 << p), parent, timeout, 4'h8);
+      mark_to_handshake = timeout + silent_delay - 1 + offset - clear_delay;
+      start = start_for(u_wave.now + 8, mark_to_handshake);
+      silent_open((p + 2) % 4, start);
+      access_at(1, IRQ_STATUS, 8, start + mark_to_handshake - write_lead, handshake, data);
+      require(handshake == start + mark_to_handshake, $sformatf("bench: clear handshake at edge %0d, planned %0d",
+                                                                handshake, start + mark_to_handshake));
+      wait_end(parent, 400, "wave of the clear sweep");
+      cycles(4);
+      rise = first_edge(irq_rises, start);
+      fall = first_edge(irq_falls, start);
+      check(rise == start + timeout + silent_delay, $sformatf("irq for %s silent with a clear %0d edges from the mark",
+                                                             port_name(p), offset));
+      if (offset <= 0) begin
+        check(fall < 0, $sformatf("IRQ_STATUS[3] kept with a clear %0d edges from the mark", offset));
+        expect_top(IRQ_STATUS, 32'hA, $sformatf("IRQ_STATUS set with a clear %0d edges from the mark", offset));
+      end else begin
+        check(fall == rise + offset, $sformatf("irq fell %0d edges after it rose, clear %0d edges after the mark",
+                                               fall - rise, offset));
+        expect_top(IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS clear with a clear %0d edges after the mark", offset));
+      end
+    end
+
+    // two inputs in one cycle
+    silent_setup(4'b0101, S, timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 0);
+    silent_open(W, start);
+    wait_end(S, 400, "wave with n and e silent together");
+    cycles(4);
+    rise = first_edge(irq_rises, start);
+    check(rise == start + timeout + silent_delay, "irq for n and e silent in one cycle");
+    expect_top(WF_STATUS, (4'b0101 << 10) | (1 << 9) | silent_wave, "WF_STATUS n and e silent", 32'h3FEFF);
+    top_write(IRQ_STATUS, 8);
+    cycles(20);
+    fall = first_edge(irq_falls, rise);
+    check(fall > rise && first_edge(irq_rises, fall) < 0, "irq cleared once for two inputs marked together");
+    expect_top(IRQ_STATUS, 2, "IRQ_STATUS after the clear of two inputs marked together");
+
+    // two inputs one after another, cleared between them
+    silent_setup(4'b0101, S, timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 1);
+    silent_open(W, start);
+    u_wave.send_packet(E, one_packet_list(KIND_HOLD, silent_wave, 8'h21, '0), 0, start + 20);
+    wait_sent(E);
+    hold_edge = u_wave.last_sent_edge[E];
+    while (first_edge(irq_rises, start) < 0) begin
+      if (u_wave.now > start + timeout + 40)
+        bench_fail("no irq for n silent");
+      cycles(1);
+    end
+    top_write(IRQ_STATUS, 8);
+    wait_end(S, 400, "wave with n and e silent one after another");
+    cycles(4);
+    rise = first_edge(irq_rises, start);
+    fall = first_edge(irq_falls, rise);
+    again = first_edge(irq_rises, fall);
+    check(rise == start + timeout + silent_delay && fall > rise && fall < hold_edge + timeout,
+          "irq for n silent cleared before e times out");
+    check(again > hold_edge + timeout, $sformatf("irq again for e silent, %0d edges after its hold", again - hold_edge));
+    expect_top(WF_STATUS, (4'b0101 << 10) | (1 << 9) | silent_wave, "WF_STATUS n then e silent", 32'h3FEFF);
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent after n was cleared");
+
+    // rst_n while e times out again, bit 3 still set
+    silent_setup(4'b0100, W, timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 0);
+    silent_open(N, start);
+    wait_end(W, 400, "wave with e silent before rst_n");
+    cycles(4);
+    check(irq, "irq for e silent before rst_n");
+    u_wave.clear_received(W);
+    start = start_for(u_wave.now + 8, 1);
+    silent_open(N, start);
+    while (u_wave.now < start + 20)
+      @(negedge clk);
+    check(u_wave.received_count(W) > 0, "own summary leaving when rst_n falls");
+    rst_n = 1'b0;
+    ticks(30);
+    do
+      @(negedge clk);
+    while (u_axi.last_edge_axi);
+    rst_n = 1'b1;
+    expect_top(IRQ_STATUS, 0, "IRQ_STATUS first access after rst_n");
+    expect_top(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
+    cycles(timeout + 40);
+    check(first_edge(irq_rises, start) < 0, "no irq after rst_n cleared a running timer");
+    expect_top(WF_STATUS, 0, "WF_STATUS after rst_n during a timeout");
+    expect_top(IRQ_STATUS, 0, "IRQ_STATUS no silent mark after rst_n");
+    silent_setup(4'b0100, W, timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 1);
+    silent_open(N, start);
+    wait_end(W, 400, "wave with e silent after rst_n");
+    cycles(4);
+    check(first_edge(irq_rises, start) == start + timeout + silent_delay, "irq for e silent after rst_n");
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent after rst_n");
+
+    // s_axi_aresetn while n times out, with a slice read open
+    silent_setup(4'b0001, S, timeout, 4'h8);
+    start = start_for(u_wave.now + 8, 0);
+    silent_open(E, start);
+    cut_done = 0;
+    fork
+      begin
+        axi_result_t result;
+        axi_post(make_request(0, '0, '0, 1, slice_address(0, PRBS_LENGTH), EXPECT_NONE, '0, '1, "", 1), result);
+        cut_status = result.status;
+        cut_done = 1;
+      end
+    join_none
+    while (u_axi.reads_open == 0)
+      @(negedge clk);
+    u_axi.set_reset(0);
+    reset_begin = u_wave.now;
+    check(reset_begin < start + timeout, "s_axi_aresetn falls before n times out");
+    wait_end(S, 400, "wave with n silent during s_axi_aresetn");
+    ticks(10);
+    u_axi.set_reset(1);
+    reset_end = u_wave.now;
+    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS first access after s_axi_aresetn");
+    expect_top(IRQ_ENABLE, 8, "IRQ_ENABLE kept through s_axi_aresetn");
+    expect_top(WF_STATUS, (1 << 10) | (1 << 9) | silent_wave, "WF_STATUS n silent during s_axi_aresetn", 32'h3FEFF);
+    axi_sync();
+    check(cut_done && cut_status == 1, "slice read cut by s_axi_aresetn got no response");
+    rise = first_edge(irq_rises, start);
+    check(rise == start + timeout + silent_delay && rise > reset_begin && rise < reset_end,
+          "irq for n silent on time during s_axi_aresetn");
+    check(irq, "irq still set after s_axi_aresetn");
+    top_write(IRQ_STATUS, 8);
+    cycles(6);
+    check(!irq, "irq cleared after s_axi_aresetn");
   endtask
 
   // RUNS
@@ -2541,9 +2965,12 @@ module lbist_hub_tb;
   initial begin wait (run_code == 9); run_log(); run_finished = 1; end
   initial begin wait (run_code == 10); run_summary(); run_finished = 1; end
   initial begin wait (run_code == 11); run_regs(); run_finished = 1; end
+  initial begin wait (run_code == 12); run_silent_irq(); run_finished = 1; end
 
   // MAIN
   initial begin
+    string runs[$];
+    int first;
     period = bench_period();
     quarter = period / 4.0;
     if (!$value$plusargs("test=%s", test))
@@ -2558,22 +2985,37 @@ module lbist_hub_tb;
     join_none
     $display("run %s, clk period %0.3f ns, bench skew window %0d", test, period, SKEW_WINDOW);
     power_on();
-    case (test)
-      "workload": begin watchdog_limit = 60000; run_code = 0; end
-      "wavefront": begin watchdog_limit = 20000; run_code = 1; end
-      "core_reset": begin watchdog_limit = 40000; run_code = 2; end
-      "axi_reset": begin watchdog_limit = 30000; run_code = 3; end
-      "training": begin watchdog_limit = 40000; run_code = 4; end
-      "march": begin watchdog_limit = 30000; run_code = 5; end
-      "wave_cut": begin watchdog_limit = 30000; run_code = 6; end
-      "picker": begin watchdog_limit = 30000; run_code = 7; end
-      "pause": begin watchdog_limit = 40000; run_code = 8; end
-      "log": begin watchdog_limit = 30000; run_code = 9; end
-      "summary": begin watchdog_limit = 60000; run_code = 10; end
-      "regs": begin watchdog_limit = 30000; run_code = 11; end
-      default: bench_fail({"unknown run ", test});
-    endcase
-    wait (run_finished);
+
+    // runs in order, as in +test=regs,silent_irq
+    first = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        runs.push_back(test.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (runs[i]) begin
+      if (i > 0)
+        restart();
+      run_finished = 0;
+      run_begin = cycle;
+      case (runs[i])
+        "workload": begin watchdog_limit = 60000; run_code = 0; end
+        "wavefront": begin watchdog_limit = 20000; run_code = 1; end
+        "core_reset": begin watchdog_limit = 40000; run_code = 2; end
+        "axi_reset": begin watchdog_limit = 30000; run_code = 3; end
+        "training": begin watchdog_limit = 40000; run_code = 4; end
+        "march": begin watchdog_limit = 30000; run_code = 5; end
+        "wave_cut": begin watchdog_limit = 30000; run_code = 6; end
+        "picker": begin watchdog_limit = 30000; run_code = 7; end
+        "pause": begin watchdog_limit = 40000; run_code = 8; end
+        "log": begin watchdog_limit = 30000; run_code = 9; end
+        "summary": begin watchdog_limit = 60000; run_code = 10; end
+        "regs": begin watchdog_limit = 30000; run_code = 11; end
+        "silent_irq": begin watchdog_limit = 30000; run_code = 12; end
+        default: bench_fail({"unknown run ", runs[i]});
+      endcase
+      wait (run_finished);
+    end
     axi_sync();
     cycles(20);
     $display("%0d checks passed in %0d cycles", checks_passed, cycle);
