--- a/tb/disparity_estimator_tb.sv
+++ b/tb/disparity_estimator_tb.sv
@@ -121,6 +121,18 @@
 
   always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;
 
+  // Rising edges of both clocks, numbered from 1, and the time of each recent one
+  localparam int EDGE_RING = 8192;
+  longint apb_cycle = 0;
+  real pix_edge_ns [EDGE_RING];
+  real apb_edge_ns [EDGE_RING];
+
+  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;
+
+  always @(posedge pix_clk) pix_edge_ns[int'((pix_cycle + 1) % EDGE_RING)] = $realtime;
+
+  always @(posedge apb_pclk) apb_edge_ns[int'((apb_cycle + 1) % EDGE_RING)] = $realtime;
+
   // Ports
   logic pix_rst_n = 1'b1;
   logic apb_presetn = 1'b1;
@@ -236,6 +248,7 @@
   int since_pix_release = 0;
   bit ready_seen = 1'b0;
   int ready_latency = 0;
+  longint first_beat_cycle = 0;
 
   // What decides the first stream beat after a pixel reset
   longint release_cycle = 0;
@@ -461,6 +474,7 @@
       if (!ready_seen && (ref_ready || cur_ready || temporal_ready)) begin
         ready_seen = 1'b1;
         ready_latency = since_pix_release;
+        first_beat_cycle = pix_cycle + 1;
         if (!(ref_ready && cur_ready))
           fail($sformatf("only one of ref_ready and cur_ready rose after pix_rst_n (%b, %b)", ref_ready, cur_ready));
         if (accept_cycle != 0) begin
@@ -669,6 +683,7 @@
   logic [31:0] apb_request_wdata = '0;
   logic [31:0] apb_answer_data = '0;
   bit apb_answer_error = 1'b0;
+  real apb_done_ns = 0.0;
 
   always begin : apb_driver
     int waited;
@@ -695,6 +710,7 @@
 
     // The rising edge between completes the transfer
     @(posedge apb_pclk);
+    apb_done_ns = $realtime;
     if (apply_due && apb_request_write && apb_request_address == ADDR_APPLY && !apb_answer_error) begin
       apply_cycle = pix_cycle;
       apply_landing = 1'b1;
@@ -1713,6 +1729,507 @@
                SWEEP_FIRST_EDGE, SWEEP_LAST_EDGE, rounds);
   endtask
 
+  // Handshake edges after an APB reset
+  //
+  // "The nth edge of one clock after an edge of the other" is a count of
+  // recorded edges before a time, plus n. The clocks never share an edge time
+  // here, and a pixel reset that falls on an APB edge is left unchecked.
+
+  localparam int HANDSHAKE_FIRST_APPLY = 3;
+  localparam int HANDSHAKE_LAST_EDGE = 20;
+  localparam int HANDSHAKE_ATTEMPTS = 6;
+  localparam int HANDSHAKE_READS = 40;
+  localparam int FETCH_RESET_LEAD = 14;
+  localparam int FETCH_EARLIEST = 17;
+  localparam int STATUS_BOUND_LAST = 22;
+  localparam int RELEASE_ROUNDS = 40;
+
+  function automatic void edge_fault(input string clock, input longint n);
+    errors++;
+    $display("error at %0.1f ns: %s edge %0d is not among the recorded edges", $realtime, clock, n);
+    $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  function automatic real pix_edge_time(input longint n);
+    if (n < 1 || n > pix_cycle || pix_cycle - n >= EDGE_RING)
+      edge_fault("pix_clk", n);
+    return pix_edge_ns[int'(n % EDGE_RING)];
+  endfunction
+
+  function automatic real apb_edge_time(input longint m);
+    if (m < 1 || m > apb_cycle || apb_cycle - m >= EDGE_RING)
+      edge_fault("apb_pclk", m);
+    return apb_edge_ns[int'(m % EDGE_RING)];
+  endfunction
+
+  // Edges of each clock before a time that has passed
+  function automatic longint pix_edges_before(input real t);
+    longint n;
+    n = pix_cycle;
+    while (n > 0 && pix_cycle - n < EDGE_RING - 1 && pix_edge_ns[int'(n % EDGE_RING)] >= t)
+      n--;
+    return n;
+  endfunction
+
+  function automatic longint apb_edges_before(input real t);
+    longint m;
+    m = apb_cycle;
+    while (m > 0 && apb_cycle - m < EDGE_RING - 1 && apb_edge_ns[int'(m % EDGE_RING)] >= t)
+      m--;
+    return m;
+  endfunction
+
+  function automatic longint pix_edge_after_apb(input longint m, input int count);
+    return pix_edges_before(apb_edge_time(m)) + count;
+  endfunction
+
+  function automatic longint apb_edge_after_pix(input longint n, input int count);
+    return apb_edges_before(pix_edge_time(n)) + count;
+  endfunction
+
+  function automatic longint later_edge(input longint a, input longint b);
+    return a > b ? a : b;
+  endfunction
+
+  task automatic wait_pix_edge(input longint n);
+    while (pix_cycle < n)
+      @(negedge pix_clk);
+  endtask
+
+  task automatic wait_apb_edge(input longint m);
+    while (apb_cycle < m)
+      @(negedge apb_pclk);
+  endtask
+
+  // Called right after an APB release. The earliest APPLY has its setup phase in
+  // the first cycle after the release and waits there for apb_pready. We take
+  // its completion edge as we find it (edge 4 here), because edge 3 holds only
+  // if the load at edge 2 already counts as out of reset.
+  task automatic apply_at_edge(input longint release_count, input int apply_edge, input int tag, output int done_edge);
+    logic [31:0] unused;
+    bit error;
+    repeat (apply_edge == HANDSHAKE_FIRST_APPLY ? 1 : apply_edge - 1) @(negedge apb_pclk);
+    apb_transfer(1'b1, ADDR_APPLY, 32'(tag), unused, error, 1'b1);
+    snapshot_valid_model = 1'b1;
+    no_config = 1'b0;
+    tag_applied = tag;
+    done_edge = int'(apb_edges_before(apb_done_ns) + 1 - release_count);
+    if (error)
+      fail($sformatf("APPLY completing at APB edge %0d after apb_presetn rose was refused", done_edge));
+    if (apply_edge != HANDSHAKE_FIRST_APPLY && done_edge != apply_edge)
+      fail($sformatf("APPLY set up for APB edge %0d after apb_presetn rose completed at edge %0d", apply_edge,
+                     done_edge));
+  endtask
+
+  // Starts the pixel side at frame 0 of the case, with the case's configuration
+  task automatic restart_case(input int tag);
+    int reads;
+    write_staging(0);
+    apply_tag(tag);
+    wait_not_busy(reads);
+    @(posedge pix_clk);
+    #(pix_period / 4.0);
+    pulse_pix_reset(4);
+  endtask
+
+  // A configuration transfer cut by an APB reset, then an APPLY completing at
+  // apply_edge after the release. STATUS is read back to back from the next edge
+  // or the one after, and busy must read set in every read loaded before the
+  // edge that the handshake's chain gives, and clear from that edge on.
+  task automatic cut_and_apply(input int apply_edge, input int cut_cycles, input bit late_reads, input int tag,
+                               inout bit seen_before, inout bit seen_at, output int done_edge);
+    logic [31:0] status [HANDSHAKE_READS];
+    longint load_edge [HANDSHAKE_READS];
+    bit error;
+    int reads;
+    int clear_reads;
+    longint release_count;
+    longint copy_edge;
+    longint take_edge;
+    longint drop_edge;
+    longint clear_edge;
+    bit wrong;
+
+    wait_not_busy(reads);
+    apb_write(ADDR_APPLY, 32'(tag ^ 8'h80));
+    apb_cycles(cut_cycles);
+    @(posedge apb_pclk);
+    #(apb_period / 4.0);
+    pulse_apb_reset(4);
+    release_count = apb_cycle;
+    apply_at_edge(release_count, apply_edge, tag, done_edge);
+
+    if (late_reads)
+      @(negedge apb_pclk);
+    reads = 0;
+    clear_reads = 0;
+    while (reads < HANDSHAKE_READS && clear_reads < 2) begin
+      load_edge[reads] = apb_cycle + 1 - release_count;
+      apb_transfer(1'b0, ADDR_STATUS, '0, status[reads], error, 1'b1);
+      if (error)
+        fail("STATUS read answered with apb_pslverr");
+      if (!status[reads][0])
+        clear_reads++;
+      reads++;
+    end
+
+    // Copy, acknowledge taken, acknowledge dropped, first read with busy clear
+    copy_edge = pix_edge_after_apb(release_count + done_edge, 3);
+    wait_pix_edge(copy_edge);
+    take_edge = later_edge(apb_edge_after_pix(copy_edge, 3), release_count + SETTLE_EDGE);
+    wait_apb_edge(take_edge);
+    drop_edge = pix_edge_after_apb(take_edge, 3);
+    wait_pix_edge(drop_edge);
+    clear_edge = apb_edge_after_pix(drop_edge, 3) - release_count;
+
+    wrong = 1'b0;
+    for (int i = 0; i < reads && !wrong; i++) begin
+      if (!status[i][1]) begin
+        fail($sformatf("STATUS %h read at APB edge %0d after the APPLY shows snapshot valid clear", status[i],
+                       load_edge[i]));
+        wrong = 1'b1;
+      end else if (status[i][0] != (load_edge[i] < clear_edge)) begin
+        fail($sformatf("APPLY at APB edge %0d after a cut transfer: STATUS read loaded at edge %0d shows busy %b, expected busy to read clear from edge %0d on (acknowledge taken at edge %0d)", done_edge,
+                       load_edge[i], status[i][0], clear_edge, take_edge - release_count));
+        wrong = 1'b1;
+      end
+      if (load_edge[i] == clear_edge - 1)
+        seen_before = 1'b1;
+      if (load_edge[i] == clear_edge)
+        seen_at = 1'b1;
+    end
+    if (!wrong && load_edge[reads - 1] < clear_edge)
+      fail($sformatf("APPLY at APB edge %0d after a cut transfer: busy still set at edge %0d, expected clear from %0d",
+                     done_edge, load_edge[reads - 1], clear_edge));
+  endtask
+
+  // Each APPLY edge from the earliest to 20, until reads have been loaded both
+  // at the edge where busy first reads clear and at the one before. The first
+  // round of each edge also runs frame 0 out, to see the new tag at frame 1.
+  task automatic sweep_cut_apply(input int case_tag);
+    bit seen_before;
+    bit seen_at;
+    int tag;
+    int cut_span;
+    int rounds;
+    int done_edge;
+    int earliest;
+    cut_span = 6 + $rtoi(4.0 * pix_period / apb_period);
+    rounds = 0;
+    for (int k = HANDSHAKE_FIRST_APPLY; k <= HANDSHAKE_LAST_EDGE; k++) begin
+      seen_before = 1'b0;
+      seen_at = 1'b0;
+      for (int attempt = 0; attempt < HANDSHAKE_ATTEMPTS && !(seen_before && seen_at); attempt++) begin
+        tag = 'h40 + (k * HANDSHAKE_ATTEMPTS + attempt) % 'h40;
+        if (attempt == 0) begin
+          restart_case(case_tag);
+          wait_records(4);
+        end
+        cut_and_apply(k, (k + attempt) % cut_span, attempt % 2 == 1, tag, seen_before, seen_at, done_edge);
+        if (k == HANDSHAKE_FIRST_APPLY)
+          earliest = done_edge;
+
+        // The second APPLY replaces the cut one, and the pixel side uses it from frame 1
+        if (attempt == 0) begin
+          wait_records(record_total);
+          poll_register(ADDR_STATUS, 32'hFFFF_FF00, {16'h1, 8'(tag), 8'h00},
+                        $sformatf("APPLY at APB edge %0d after a cut transfer, at frame 1", done_edge));
+        end
+        rounds++;
+      end
+      if (!(seen_before && seen_at))
+        fail($sformatf("APPLY at APB edge %0d: no read loaded at the edge where busy clears, or the one before, in %0d rounds",
+                       k, HANDSHAKE_ATTEMPTS));
+    end
+    $display("configuration acknowledge: APPLY at every APB edge from the earliest (%0d) to %0d after a cut transfer, %0d rounds",
+             earliest, HANDSHAKE_LAST_EDGE, rounds);
+  endtask
+
+  // Frame 0 completes around the release of an APB reset, and its status must
+  // land at edge 18 or at the third APB edge after the pixel edge that raised
+  // it, whichever is later. The decision of the last block comes before its
+  // record, so the third APB edge after the record's edge is the latest that
+  // the request can land at without the wait. Landings from 2 to 18 are then
+  // exact at 18, and later ones are held to that bound.
+  task automatic status_at_release(input int delay, input int tag, output int bound);
+    longint release_count;
+    int irq_edge;
+    restart_case(tag);
+    wait_records(record_total - 8);
+    @(posedge apb_pclk);
+    #(apb_period / 4.0);
+    apb_presetn = 1'b0;
+    snapshot_valid_model = 1'b0;
+    irq_enable_model = 1'b0;
+    wait_records(record_total - 4);
+    pix_cycles(delay);
+    @(posedge apb_pclk);
+    #(apb_period / 4.0);
+    apb_presetn = 1'b1;
+    release_count = apb_cycle;
+    irq_edge = 0;
+    fork
+      apb_write(ADDR_IRQ_ENABLE, 32'h1);
+      for (int n = 1; n <= 2 * SETTLE_EDGE && irq_edge == 0; n++) begin
+        @(posedge apb_pclk);
+        @(negedge apb_pclk);
+        if (irq)
+          irq_edge = n;
+      end
+    join
+    wait_records(record_total);
+    wait_pix_edge(record_cycle[record_total - 1]);
+    bound = int'(apb_edge_after_pix(record_cycle[record_total - 1], 3) - release_count);
+
+    if (irq_edge == 0)
+      fail($sformatf("frame 0's status after apb_presetn: irq still low at APB edge %0d", 2 * SETTLE_EDGE));
+    else if (irq_edge < SETTLE_EDGE || irq_edge > later_edge(SETTLE_EDGE, bound))
+      fail($sformatf("frame 0's status after apb_presetn, due by APB edge %0d without the wait: irq rose at edge %0d, expected edge %0d to %0d",
+                     bound, irq_edge, SETTLE_EDGE, later_edge(SETTLE_EDGE, bound)));
+    expect_register(ADDR_FRAMES, 32'h1, "frame 0's status after apb_presetn");
+    expect_register(ADDR_IRQ_STATUS, 32'h1, "frame 0's status after apb_presetn");
+    apb_write(ADDR_IRQ_ENABLE, 32'h0);
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+  endtask
+
+  task automatic sweep_status_release(input int case_tag);
+    bit seen [STATUS_BOUND_LAST + 1];
+    int bound;
+    int delay;
+    int step;
+    int rounds;
+    int missing;
+    foreach (seen[i])
+      seen[i] = 1'b0;
+
+    // Four records before the end, at 18 cycles each, and a little above the last bound to start from
+    step = $rtoi(apb_period / pix_period);
+    if (step < 1)
+      step = 1;
+    delay = $rtoi(4.0 * 18.0 - STATUS_BOUND_LAST * apb_period / pix_period);
+    if (delay < 0)
+      delay = 0;
+    bound = STATUS_BOUND_LAST + 1;
+    rounds = 0;
+    while (bound >= 2 && rounds < RELEASE_ROUNDS) begin
+      status_at_release(delay, case_tag, bound);
+      $display("status at release: delay %0d pixel cycles, bound at APB edge %0d", delay, bound);
+      if (bound >= 2 && bound <= STATUS_BOUND_LAST)
+        seen[bound] = 1'b1;
+      delay += step;
+      rounds++;
+    end
+    missing = 0;
+    for (int b = 2; b <= STATUS_BOUND_LAST; b++)
+      if (!seen[b])
+        missing++;
+    if (missing > 0)
+      fail($sformatf("status at release: %0d of the bounds 2 to %0d not reached in %0d rounds", missing,
+                     STATUS_BOUND_LAST, rounds));
+    else
+      $display("status request: frame 0's status bounded at every APB edge from 2 to %0d, landed at %0d or by its bound, %0d rounds",
+               STATUS_BOUND_LAST, SETTLE_EDGE, rounds);
+  endtask
+
+  // A pixel reset against an APPLY that completes in the APB settle wait. The
+  // pixel reset falls anywhere from well before the APB reset to the end of the
+  // wait, so its fetch request reaches the APB side at each edge. A first APB
+  // reset clears snapshot valid, so that no transfer starts before the APPLY.
+  task automatic fetch_round(input int offset, input int apply_edge, input int tag, output int fetch_landing,
+                             output int source);
+    longint apb_release;
+    longint pix_release;
+    longint settle_pix;
+    longint apply_copy;
+    longint copy_edge;
+    longint take_edge;
+    longint drop_edge;
+    longint busy_clear;
+    longint transfer_edge;
+    longint edges_before_fall;
+    real fall_ns;
+    real drop_ns;
+    real gap_ns;
+    int done_edge;
+    string how;
+    fetch_landing = 0;
+    source = 0;
+
+    @(posedge apb_pclk);
+    #(apb_period / 4.0);
+    pulse_apb_reset(4);
+    apb_cycles(SETTLE_EDGE + 6);
+
+    @(posedge apb_pclk);
+    fork
+      begin
+        repeat (FETCH_RESET_LEAD) @(posedge apb_pclk);
+        #(apb_period / 4.0);
+        pulse_apb_reset(4);
+        apb_release = apb_cycle;
+        apply_at_edge(apb_release, apply_edge, tag, done_edge);
+      end
+      begin
+        repeat (offset) @(posedge pix_clk);
+        #(pix_period / 4.0);
+        fall_ns = $realtime;
+        request_waits = 1'b0;
+        pix_rst_n = 1'b0;
+        if (!snapshot_valid_model)
+          no_config = 1'b1;
+        repeat (4) @(posedge pix_clk);
+        #(pix_period / 4.0);
+        pix_rst_n = 1'b1;
+        pix_release = pix_cycle;
+      end
+    join
+    settle_pix = pix_release + SETTLE_EDGE;
+    wait_pix_edge(settle_pix);
+    edges_before_fall = apb_edges_before(fall_ns);
+    fetch_landing = int'(edges_before_fall + 3 - apb_release);
+    gap_ns = fall_ns - apb_edge_time(edges_before_fall);
+    if (apb_edge_time(edges_before_fall + 1) - fall_ns < gap_ns)
+      gap_ns = apb_edge_time(edges_before_fall + 1) - fall_ns;
+    if (gap_ns < 0.002) begin
+      $display("pixel reset %0d falls on an APB edge, not checked", offset);
+      fetch_landing = 0;
+      for (int i = 0; i < 400 && !ready_seen; i++)
+        pix_cycles(1);
+      return;
+    end
+
+    // Where the pixel side's copy comes from
+    apply_copy = pix_edge_after_apb(apb_release + done_edge, 3);
+    if (apply_copy > pix_cycle || fall_ns < pix_edge_time(apply_copy)) begin
+      copy_edge = later_edge(apply_copy, settle_pix);
+      how = "the APPLY's request, raised before the pixel side took it";
+      source = copy_edge > settle_pix ? 4 : 0;
+    end else begin
+      take_edge = later_edge(apb_edge_after_pix(apply_copy, 3), apb_release + SETTLE_EDGE);
+      if (edges_before_fall < take_edge - 2) begin
+        copy_edge = settle_pix;
+        how = "the APPLY's request, whose acknowledge the reset cut before the APB side took it";
+        source = 1;
+      end else begin
+        wait_apb_edge(take_edge);
+        drop_edge = pix_edge_after_apb(take_edge, 3);
+        wait_pix_edge(drop_edge);
+        drop_ns = pix_edge_time(drop_edge) < fall_ns ? pix_edge_time(drop_edge) : fall_ns;
+        busy_clear = apb_edges_before(drop_ns) + 3;
+        transfer_edge = later_edge(later_edge(edges_before_fall + 3, busy_clear), take_edge + 1);
+        wait_apb_edge(transfer_edge);
+        copy_edge = later_edge(settle_pix, pix_edge_after_apb(transfer_edge, 3));
+        how = $sformatf("a fetch transfer at APB edge %0d, after the APB side took the acknowledge at %0d",
+                        transfer_edge - apb_release, take_edge - apb_release);
+        source = copy_edge > settle_pix ? 3 : 2;
+      end
+    end
+
+    for (int i = 0; i < 400 && !ready_seen; i++)
+      pix_cycles(1);
+    if (!ready_seen)
+      fail($sformatf("pixel reset with its fetch request landing at APB edge %0d: no stream ready", fetch_landing));
+    else if (first_beat_cycle != copy_edge + 2)
+      fail($sformatf("pixel reset with its fetch request landing at APB edge %0d: first stream beat can move at pixel edge %0d, expected %0d, with the copy from %s", fetch_landing,
+                     first_beat_cycle - pix_release, copy_edge + 2 - pix_release, how));
+  endtask
+
+  task automatic sweep_fetch();
+    bit fetch_seen [HANDSHAKE_LAST_EDGE + 1];
+    int sources [5];
+    int fetch_landing;
+    int source;
+    int first;
+    int last;
+    int step;
+    int rounds;
+    int missing;
+    reader_on = 1'b0;
+    watchdog_on = 1'b0;
+    foreach (fetch_seen[i])
+      fetch_seen[i] = 1'b0;
+    foreach (sources[i])
+      sources[i] = 0;
+    step = apb_period > 2.5 * pix_period ? 2 : 1;
+    first = $rtoi((FETCH_RESET_LEAD + 4 - FETCH_EARLIEST) * apb_period / pix_period);
+    last = $rtoi((FETCH_RESET_LEAD + 4 + HANDSHAKE_LAST_EDGE) * apb_period / pix_period) + 2;
+    rounds = 0;
+    for (int offset = first; offset <= last; offset += step) begin
+      fetch_round(offset, HANDSHAKE_FIRST_APPLY + rounds % 3, 'h60 + rounds % 'h20, fetch_landing, source);
+      if (fetch_landing >= 2 && fetch_landing <= HANDSHAKE_LAST_EDGE)
+        fetch_seen[fetch_landing] = 1'b1;
+      if (fetch_landing != 0)
+        sources[source]++;
+      rounds++;
+    end
+    missing = 0;
+    for (int j = 2; j <= HANDSHAKE_LAST_EDGE; j++)
+      if (!fetch_seen[j])
+        missing++;
+    if (missing > 0)
+      fail($sformatf("fetch sweep: %0d of the landing edges 2 to %0d not reached in %0d rounds", missing,
+                     HANDSHAKE_LAST_EDGE, rounds));
+    else
+      $display("fetch request: landing at every APB edge from 2 to %0d, first beat checked in %0d rounds", HANDSHAKE_LAST_EDGE,
+               rounds);
+    $display("first beat after the pixel reset at edge %0d: copy from the APPLY's request %0d, the same after a cut acknowledge %0d, from a fetch transfer %0d",
+             ACCEPT_AFTER_RELEASE, sources[0], sources[1], sources[2]);
+    $display("first beat later: after the APPLY's request %0d, after a fetch transfer %0d", sources[4], sources[3]);
+  endtask
+
+  // Changes the APB period at a rising edge, with both buses idle. The high
+  // phase before it is stretched to at least half the new period, so that the
+  // rising edges from then on trail a pixel rising edge by APB_SWITCH_LAG_NS.
+  // Equal clocks then stay well off each other's edges.
+  localparam real APB_SWITCH_LAG_NS = 0.566;
+
+  task automatic switch_apb_period(input real period);
+    real rise_ns;
+    real first_ns;
+    longint pix_edge;
+    @(negedge apb_pclk);
+    rise_ns = $realtime + apb_period / 2.0;
+
+    // Pixel rising edges are at odd multiples of half its period
+    pix_edge = longint'($ceil((rise_ns + period - APB_SWITCH_LAG_NS) / pix_period - 0.5));
+    first_ns = pix_period * (real'(pix_edge) + 0.5) + APB_SWITCH_LAG_NS;
+    apb_period = 2.0 * (first_ns - period / 2.0 - rise_ns);
+    @(posedge apb_pclk);
+    apb_period = period;
+  endtask
+
+  // Frame 0 of the reset case is the whole case here, so that an APPLY
+  // during it is used from frame 1, which has no beats.
+  task automatic apb_handshake_at_clocks();
+    int tag;
+    $display("handshake after apb_presetn: pix_clk %0.3f ns, apb_pclk %0.3f ns", pix_period, apb_period);
+    tag = int'(frame_word(0, 6));
+    ref_total = ref_first[1];
+    cur_total = cur_first[1];
+    temporal_total = temporal_first[1];
+    record_total = record_first[1];
+    both_resets_at_start();
+    reader_on = 1'b1;
+    watchdog_on = 1'b1;
+    sweep_cut_apply(tag);
+    sweep_fetch();
+    reader_on = 1'b1;
+    watchdog_on = 1'b1;
+    sweep_status_release(tag);
+  endtask
+
+  // Configuration acknowledge, status request and fetch request against each
+  // phase of the APB settle wait, at the specified clocks and then at equal ones
+  task automatic test_apb_handshake();
+    real apb_specified;
+    apb_specified = apb_period;
+    apb_handshake_at_clocks();
+    switch_apb_period(pix_period);
+    apb_handshake_at_clocks();
+    switch_apb_period(apb_specified);
+  endtask
+
   // Main
 
   initial begin
@@ -1741,7 +2258,10 @@
       "edges": test_edges();
       "turns": test_turns();
       "pix_reset": test_pix_reset();
-      "apb_reset": test_apb_reset();
+      "apb_reset": begin
+        test_apb_reset();
+        test_apb_handshake();
+      end
       "configuration_sweep": test_configuration_sweep();
       "status_sweep": test_status_sweep();
       "random_resets": test_random_resets();
