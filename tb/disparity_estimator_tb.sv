// Self-checking top-level testbench of disparity_estimator
`timescale 1ns/1ps

module disparity_estimator_tb;

  localparam int REF_DEPTH = 65536;
  localparam int TEMPORAL_DEPTH = 16384;
  localparam int RECORD_DEPTH = 16384;
  localparam int FRAME_DEPTH = 16;
  localparam int FRAME_WORDS = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS = 5;
  localparam int RECORDS_IN_BLOCK = 4;

  // First stream beat after a pixel reset, as the rising pix_clk edge at
  // which it can move. We count from the release of pix_rst_n, or from the
  // APB edge that completes the first apply when the pixel side has no
  // configuration. A request that already waits lands at edge 18 and ready
  // rises at 19. The request of an apply lands at the third pixel edge.
  localparam int ACCEPT_AFTER_RELEASE = 20;
  localparam int ACCEPT_AFTER_APPLY = 5;
  localparam int LATENCY_ROUNDS = 40;

  // Settle wait of either side, as the first edge of its own clock after its
  // reset at which it takes a copy. Every run but workload ends with a sweep of
  // first applies landing at each pixel edge from 17 to 34 after a pixel reset. A
  // settle counter that ran on past its wait would hold some of them back,
  // and which ones depends on its phase at the apply.
  localparam int SETTLE_EDGE = 18;
  localparam int SWEEP_FIRST_EDGE = 17;
  localparam int SWEEP_LAST_EDGE = 34;
  localparam int SWEEP_SPAN = 22;
  localparam int SWEEP_ROUNDS = 66;
  localparam int SWEEP_APPLY_CYCLES = 11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SIZE = 12'h004;
  localparam logic [11:0] ADDR_PENALTY_S = 12'h008;
  localparam logic [11:0] ADDR_PENALTY_U = 12'h00C;
  localparam logic [11:0] ADDR_UPDATE_LO = 12'h010;
  localparam logic [11:0] ADDR_UPDATE_HI = 12'h014;
  localparam logic [11:0] ADDR_SEED = 12'h018;
  localparam logic [11:0] ADDR_APPLY = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FRAMES = 12'h024;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h028;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h02C;

  localparam logic [31:0] RESET_ID = 32'h3D5E0001;
  localparam logic [31:0] RESET_SIZE = 32'h000087F0;
  localparam logic [31:0] RESET_PENALTY_S = 32'h08080000;
  localparam logic [31:0] RESET_PENALTY_U = 32'h10202020;
  localparam logic [31:0] RESET_UPDATE_LO = 32'h3E023F01;
  localparam logic [31:0] RESET_UPDATE_HI = 32'hC0403B05;
  localparam logic [31:0] RESET_SEED = 32'h0000ACE1;

  // Staging registers, their reset values and values that no case uses
  localparam logic [11:0] STAGING_ADDRESS [6] = '{ADDR_SIZE, ADDR_PENALTY_S, ADDR_PENALTY_U, ADDR_UPDATE_LO,
                                                  ADDR_UPDATE_HI, ADDR_SEED};
  localparam logic [31:0] STAGING_RESET [6] = '{RESET_SIZE, RESET_PENALTY_S, RESET_PENALTY_U, RESET_UPDATE_LO,
                                                RESET_UPDATE_HI, RESET_SEED};
  localparam logic [31:0] STAGING_ODD [6] = '{32'h0000_0305, 32'h0102_0304, 32'h0506_0708, 32'h1122_3344,
                                              32'h5566_7788, 32'h0000_5555};

  // Writes and the value read back after each
  localparam int READ_BACK_COUNT = 20;
  localparam logic [11:0] READ_BACK_ADDRESS [READ_BACK_COUNT] = '{
    ADDR_PENALTY_S, ADDR_PENALTY_U, ADDR_UPDATE_LO, ADDR_UPDATE_HI, ADDR_SEED,
    ADDR_PENALTY_S, ADDR_PENALTY_U, ADDR_UPDATE_LO, ADDR_UPDATE_HI, ADDR_SEED,
    ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE,
    ADDR_IRQ_ENABLE, ADDR_IRQ_ENABLE, ADDR_IRQ_ENABLE, ADDR_SIZE};
  localparam logic [31:0] READ_BACK_WRITTEN [READ_BACK_COUNT] = '{
    32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF,
    32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000,
    32'hFFFF_0102, 32'h0000_87F0, 32'h0000_0102, 32'h0000_01F0, 32'h0000_8702, 32'h0000_5A5A,
    32'hFFFF_FFFE, 32'h0000_0001, 32'h0000_0000, 32'h0000_0A0A};
  localparam logic [31:0] READ_BACK_EXPECTED [READ_BACK_COUNT] = '{
    32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_FFFF,
    32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000,
    32'h0000_0102, 32'h0000_87F0, 32'h0000_0102, 32'h0000_01F0, 32'h0000_8702, 32'h0000_5A5A,
    32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_0A0A};

  // Transfers that must be refused, after which SIZE still reads 0x0A0A
  localparam int REFUSED_COUNT = 27;
  localparam bit REFUSED_WRITE [REFUSED_COUNT] = '{
    0, 0, 0, 0, 0, 0, 0,
    1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1};
  localparam logic [11:0] REFUSED_ADDRESS [REFUSED_COUNT] = '{
    12'h030, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h022, 12'h02F,
    12'h030, 12'h404, 12'h804, 12'h044, 12'h005, 12'h006, 12'h007, 12'h01D, 12'h02D,
    ADDR_ID, ADDR_STATUS, ADDR_FRAMES,
    ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE, ADDR_SIZE};
  localparam logic [31:0] REFUSED_DATA [REFUSED_COUNT] = '{
    '0, '0, '0, '0, '0, '0, '0,
    32'h0000_0303, 32'h0000_0303, 32'h0000_0303, 32'h0000_0303, 32'h0000_0303, 32'h0000_0303, 32'h0000_0303,
    32'h0000_0077, 32'h0000_0001,
    32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'h0000_0100, 32'h0000_0101, 32'h0000_05F1, 32'h0000_05FF, 32'h0000_000A, 32'h0000_880A, 32'h0000_FF0A,
    32'h0000_0000};

  // Clocks
  real pix_period = 6.734;
  real apb_period = 20.0;
  localparam real APB_START_NS = 7.3;
  logic pix_clk = 1'b0;
  logic apb_pclk = 1'b0;
  longint pix_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The APB clock starts at an odd offset, so its phase against pix_clk drifts.
  initial begin
    #(APB_START_NS);
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;

  // Rising edges of both clocks, numbered from 1, and the time of each recent one
  localparam int EDGE_RING = 8192;
  longint apb_cycle = 0;
  real pix_edge_ns [EDGE_RING];
  real apb_edge_ns [EDGE_RING];

  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

  always @(posedge pix_clk) pix_edge_ns[int'((pix_cycle + 1) % EDGE_RING)] = $realtime;

  always @(posedge apb_pclk) apb_edge_ns[int'((apb_cycle + 1) % EDGE_RING)] = $realtime;

  // Ports
  logic pix_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic [63:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] cur_data = '0;
  logic cur_valid = 1'b0;
  logic cur_ready;
  logic [15:0] temporal_data = '0;
  logic temporal_valid = 1'b0;
  logic temporal_ready;
  logic [31:0] record_data;
  logic record_valid;
  logic record_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  disparity_estimator dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .cur_data(cur_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .temporal_data(temporal_data),
    .temporal_valid(temporal_valid),
    .temporal_ready(temporal_ready),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [63:0] ref_words [REF_DEPTH];
  logic [63:0] cur_words [REF_DEPTH];
  logic [15:0] temporal_words [TEMPORAL_DEPTH];
  logic [31:0] record_words [RECORD_DEPTH];
  logic [31:0] frame_words [FRAME_DEPTH * FRAME_WORDS];
  logic [31:0] count_words [1];

  int frame_total = 0;
  int frame_width [FRAME_DEPTH];
  int frame_height [FRAME_DEPTH];
  int frame_mask [FRAME_DEPTH];
  int ref_first [FRAME_DEPTH + 1];
  int cur_first [FRAME_DEPTH + 1];
  int temporal_first [FRAME_DEPTH + 1];
  int record_first [FRAME_DEPTH + 1];
  int pass_temporal_first [FRAME_DEPTH * 4 + 1];
  int ref_total = 0;
  int cur_total = 0;
  int temporal_total = 0;
  int record_total = 0;
  longint record_cycle [RECORD_DEPTH];

  // Test state
  string test_name = "workload";
  int errors = 0;
  int unsigned random_state = 32'h1234_5678;
  real time_limit_ns = 0.0;

  bit reader_on = 1'b0;
  int gap_percent = 0;
  int long_gap_permille = 0;
  int record_stall_percent = 0;
  bit turn_holds = 1'b0;
  bit record_hold = 1'b0;
  bit watchdog_on = 1'b0;
  longint last_progress = 0;

  int ref_next = 0;
  int cur_next = 0;
  int temporal_next = 0;
  int record_next = 0;
  int ref_gap = 0;
  int cur_gap = 0;
  int temporal_gap = 0;
  int record_gap = 0;
  bit ref_moving = 1'b0;
  bit cur_moving = 1'b0;
  bit temporal_moving = 1'b0;
  bit record_held = 1'b0;
  logic [31:0] record_held_data = '0;
  int since_pix_release = 0;
  bit ready_seen = 1'b0;
  int ready_latency = 0;
  longint first_beat_cycle = 0;

  // What decides the first stream beat after a pixel reset
  longint release_cycle = 0;
  longint apply_cycle = 0;
  longint accept_cycle = 0;
  longint accept_from = 0;
  string accept_event = "";
  bit request_waits = 1'b0;
  bit apply_due = 1'b0;
  bit apply_landing = 1'b0;
  int accept_checks = 0;

  // Row-turn holds of the turns run. Every third row turn holds the current
  // stream until the previous row's last record is out and then a random
  // while longer, and the turn after that drops record_ready near the end of
  // the row, so the first block of the next row is issued late in both ways.
  int turn_row_done = -1;
  int turn_frame_done = -1;
  int turn_countdown = -1;
  int record_hold_frame = -1;
  int record_hold_row = -1;
  int record_hold_count = 0;

  // What the bench knows of the configuration
  bit snapshot_valid_model = 1'b0;
  bit no_config = 1'b1;
  bit irq_enable_model = 1'b0;
  int tag_applied = 0;

  // Reporting

  task automatic fail(input string message);
    errors++;
    $display("error at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fail_now(input string message);
    errors++;
    $display("error at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit <= 1 ? 0 : int'(random_state % limit);
  endfunction

  // Vector loading

  task automatic load_case(input string name);
    string folder;
    int words;
    int passes;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "count.hex"}, count_words);
    $readmemh({folder, "frames.hex"}, frame_words);
    $readmemh({folder, "ref.hex"}, ref_words);
    $readmemh({folder, "cur.hex"}, cur_words);
    $readmemh({folder, "temporal.hex"}, temporal_words);
    $readmemh({folder, "records.hex"}, record_words);

    frame_total = int'(count_words[0]);
    if (frame_total < 1 || frame_total > FRAME_DEPTH)
      fail_now($sformatf("case %s has %0d frames", name, frame_total));
    ref_first[0] = 0;
    cur_first[0] = 0;
    temporal_first[0] = 0;
    record_first[0] = 0;
    for (int f = 0; f < frame_total; f++) begin
      frame_width[f] = int'(frame_words[f * FRAME_WORDS][7:0]);
      frame_height[f] = int'(frame_words[f * FRAME_WORDS][15:8]);
      frame_mask[f] = int'(frame_words[f * FRAME_WORDS + 11][3:0]);
      ref_first[f + 1] = ref_first[f] + int'(frame_words[f * FRAME_WORDS + 7]);
      cur_first[f + 1] = cur_first[f] + int'(frame_words[f * FRAME_WORDS + 8]);
      temporal_first[f + 1] = temporal_first[f] + int'(frame_words[f * FRAME_WORDS + 9]);
      record_first[f + 1] = record_first[f] + int'(frame_words[f * FRAME_WORDS + 10]);
      words = 32 * frame_width[f] * frame_height[f];
      passes = 0;
      for (int p = 0; p < 4; p++) begin
        pass_temporal_first[f * 4 + p] = temporal_first[f] + passes * frame_width[f] * frame_height[f];
        if (frame_mask[f][p])
          passes++;
      end
      if (int'(frame_words[f * FRAME_WORDS + 7]) != words || int'(frame_words[f * FRAME_WORDS + 8]) != words
          || int'(frame_words[f * FRAME_WORDS + 10]) != words / 8
          || int'(frame_words[f * FRAME_WORDS + 9]) != passes * frame_width[f] * frame_height[f])
        fail_now($sformatf("case %s frame %0d: beat counts do not fit its size", name, f));
    end
    pass_temporal_first[frame_total * 4] = temporal_first[frame_total];
    ref_total = ref_first[frame_total];
    cur_total = cur_first[frame_total];
    temporal_total = temporal_first[frame_total];
    record_total = record_first[frame_total];
    if (ref_total > REF_DEPTH || temporal_total > TEMPORAL_DEPTH || record_total > RECORD_DEPTH)
      fail_now($sformatf("case %s is larger than the bench's memories", name));
    $display("case %s: %0d frames, %0d records", name, frame_total, record_total);
  endtask

  function automatic int frame_of_record(input int index);
    for (int f = 0; f < frame_total; f++)
      if (index < record_first[f + 1])
        return f;
    return frame_total;
  endfunction

  function automatic int frame_of_beat(input int index, input bit current);
    for (int f = 0; f < frame_total; f++)
      if (index < (current ? cur_first[f + 1] : ref_first[f + 1]))
        return f;
    return frame_total;
  endfunction

  // First record of pass p of frame f, counted from the last pixel reset
  function automatic int pass_record_first(input int f, input int p);
    if (f >= frame_total)
      return record_total;
    return record_first[f] + p * frame_width[f] * frame_height[f];
  endfunction

  // Whether some pass that holds records index to index + span reads the temporal stream
  function automatic bit temporal_possible(input int index, input int span);
    for (int i = index; i <= index + span; i++) begin
      int f;
      int p;
      if (i >= record_total)
        return 1'b1;
      f = frame_of_record(i);
      p = (i - record_first[f]) / (frame_width[f] * frame_height[f]);
      if (frame_mask[f][p])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string record_place(input int index);
    int f;
    int p;
    int row;
    int position;
    int in_frame;
    f = frame_of_record(index);
    if (f >= frame_total)
      return "beyond the case";
    in_frame = index - record_first[f];
    p = in_frame / (frame_width[f] * frame_height[f]);
    row = (in_frame % (frame_width[f] * frame_height[f])) / frame_width[f];
    position = in_frame % frame_width[f];
    return $sformatf("frame %0d pass %0d row %0d position %0d", f, p, row, position);
  endfunction

  // Pixel side: reader and record checker
  //
  // Everything here acts at the falling edge. Ready and valid are then settled
  // for the next rising edge, so a beat that moves there is known now.

  always @(negedge pix_clk) begin : pixel_side
    bit offer;
    int f;
    int k;
    int row_beats;
    int in_frame;
    int last_of_row;

    if (!pix_rst_n) begin
      if (ref_ready || cur_ready || temporal_ready || record_valid)
        fail("a stream port is active while pix_rst_n is low");
      ref_valid = 1'b0;
      cur_valid = 1'b0;
      temporal_valid = 1'b0;
      ref_moving = 1'b0;
      cur_moving = 1'b0;
      temporal_moving = 1'b0;
      ref_next = 0;
      cur_next = 0;
      temporal_next = 0;
      record_next = 0;
      record_held = 1'b0;
      turn_row_done = -1;
      turn_frame_done = -1;
      turn_countdown = -1;
      record_hold_frame = -1;
      record_hold_row = -1;
      since_pix_release = 0;
      ready_seen = 1'b0;
      apply_due = 1'b0;
      apply_landing = 1'b0;
      if (!apb_presetn || apb_psel)
        request_waits = 1'b0;
      last_progress = pix_cycle;
    end else begin
      since_pix_release++;
      if (since_pix_release == 1)
        release_cycle = pix_cycle;

      // Exact edge of the first beat, where the bench knows what the request does
      if (!ready_seen && (!apb_presetn || apb_psel))
        request_waits = 1'b0;
      if (!ready_seen && !apb_presetn)
        apply_landing = 1'b0;
      accept_cycle = 0;
      accept_from = release_cycle;
      accept_event = "pix_rst_n rose";
      if (request_waits) begin
        accept_cycle = release_cycle + ACCEPT_AFTER_RELEASE;
      end else if (apply_landing) begin
        accept_cycle = apply_cycle + ACCEPT_AFTER_APPLY;
        accept_from = apply_cycle;
        accept_event = "the first APPLY";
        if (accept_cycle < release_cycle + ACCEPT_AFTER_RELEASE) begin
          accept_cycle = release_cycle + ACCEPT_AFTER_RELEASE;
          accept_from = release_cycle;
          accept_event = "pix_rst_n rose";
        end
      end
      if (!ready_seen && (ref_ready || cur_ready || temporal_ready)) begin
        ready_seen = 1'b1;
        ready_latency = since_pix_release;
        first_beat_cycle = pix_cycle + 1;
        if (!(ref_ready && cur_ready))
          fail($sformatf("only one of ref_ready and cur_ready rose after pix_rst_n (%b, %b)", ref_ready, cur_ready));
        if (accept_cycle != 0) begin
          accept_checks++;
          if (pix_cycle + 1 != accept_cycle)
            fail($sformatf("first stream beat can move at pixel edge %0d after %s, expected edge %0d",
                           pix_cycle + 1 - accept_from, accept_event, accept_cycle - accept_from));
        end
      end else if (!ready_seen && accept_cycle != 0 && pix_cycle + 1 > accept_cycle) begin
        fail($sformatf("no stream ready for pixel edge %0d after %s", accept_cycle - accept_from, accept_event));
        request_waits = 1'b0;
        apply_landing = 1'b0;
      end
      if (since_pix_release < ACCEPT_AFTER_RELEASE && (ref_ready || cur_ready || temporal_ready || record_valid))
        fail($sformatf("a stream port is active %0d cycles after pix_rst_n rose", since_pix_release));
      if (no_config && (ref_ready || cur_ready || temporal_ready || record_valid))
        fail("a stream port is active before any configuration was applied");
      if (temporal_ready && !temporal_possible(record_next, RECORDS_IN_BLOCK))
        fail($sformatf("temporal_ready is high in a pass that reads no temporal records (at %s)",
                       record_place(record_next)));

      // Reference stream
      if (!(ref_valid && !ref_moving)) begin
        offer = reader_on && ref_next < ref_total;
        if (offer && gap_percent > 0) begin
          if (ref_gap > 0) begin
            ref_gap--;
            offer = 1'b0;
          end else if (random_below(100) < gap_percent) begin
            ref_gap = random_below(1000) < long_gap_permille ? random_below(300) : random_below(4);
            offer = 1'b0;
          end
        end
        ref_valid = offer;
        ref_data = offer ? ref_words[ref_next] : {2{random_state}};
      end
      ref_moving = ref_valid && ref_ready;
      if (ref_moving) begin
        f = frame_of_beat(ref_next, 1'b0);
        if (f > 0 && record_next + RECORDS_IN_BLOCK < record_first[f])
          fail($sformatf("reference beat %0d of frame %0d taken before the frame started (%0d records out)",
                         ref_next, f, record_next));
        ref_next++;
      end

      // Current stream, held at row turns in the turns run
      if (!(cur_valid && !cur_moving)) begin
        offer = reader_on && cur_next < cur_total;
        if (offer && turn_holds) begin
          f = frame_of_beat(cur_next, 1'b1);
          row_beats = 8 * frame_width[f];
          in_frame = cur_next - cur_first[f];
          k = in_frame / row_beats;
          if (in_frame % row_beats == 0 && k > 0 && k % 3 == 0 && !(turn_frame_done == f && turn_row_done == k)) begin
            last_of_row = record_first[f] + k * frame_width[f] - 1;
            if (record_next <= last_of_row) begin
              offer = 1'b0;
            end else if (turn_countdown < 0) begin
              turn_countdown = random_below(40);
              offer = 1'b0;
            end else if (turn_countdown > 0) begin
              turn_countdown--;
              offer = 1'b0;
            end else begin
              turn_countdown = -1;
              turn_row_done = k;
              turn_frame_done = f;
            end
          end
        end
        if (offer && gap_percent > 0) begin
          if (cur_gap > 0) begin
            cur_gap--;
            offer = 1'b0;
          end else if (random_below(100) < gap_percent) begin
            cur_gap = random_below(1000) < long_gap_permille ? random_below(300) : random_below(4);
            offer = 1'b0;
          end
        end
        cur_valid = offer;
        cur_data = offer ? cur_words[cur_next] : {2{~random_state}};
      end
      cur_moving = cur_valid && cur_ready;
      if (cur_moving) begin
        f = frame_of_beat(cur_next, 1'b1);
        if (f > 0 && record_next + RECORDS_IN_BLOCK < record_first[f])
          fail($sformatf("current beat %0d of frame %0d taken before the frame started (%0d records out)",
                         cur_next, f, record_next));
        cur_next++;
      end

      // Temporal stream
      if (!(temporal_valid && !temporal_moving)) begin
        offer = reader_on && temporal_next < temporal_total;
        if (offer && gap_percent > 0) begin
          if (temporal_gap > 0) begin
            temporal_gap--;
            offer = 1'b0;
          end else if (random_below(100) < gap_percent) begin
            temporal_gap = random_below(1000) < long_gap_permille ? random_below(300) : random_below(4);
            offer = 1'b0;
          end
        end
        temporal_valid = offer;
        temporal_data = offer ? temporal_words[temporal_next] : random_state[15:0];
      end
      temporal_moving = temporal_valid && temporal_ready;
      if (temporal_moving) begin
        for (int fp = 0; fp < frame_total * 4; fp++) begin
          if (temporal_next >= pass_temporal_first[fp] && temporal_next < pass_temporal_first[fp + 1]
              && record_next + RECORDS_IN_BLOCK < pass_record_first(fp / 4, fp % 4))
            fail($sformatf("temporal beat %0d of frame %0d pass %0d taken before the pass started (%0d records out)",
                           temporal_next, fp / 4, fp % 4, record_next));
        end
        temporal_next++;
      end

      // Record stream, with back-pressure
      record_ready = 1'b1;
      if (record_hold)
        record_ready = 1'b0;
      if (turn_holds && record_next < record_total) begin
        f = frame_of_record(record_next);
        in_frame = record_next - record_first[f];
        k = in_frame / frame_width[f] + 1;
        if (k % 3 == 1 && k < 4 * frame_height[f] && in_frame % frame_width[f] == frame_width[f] - 1 - (k % 2)
            && !(record_hold_frame == f && record_hold_row == k)) begin
          record_hold_frame = f;
          record_hold_row = k;
          record_hold_count = 5 + random_below(80);
        end
        if (record_hold_count > 0) begin
          record_hold_count--;
          record_ready = 1'b0;
        end
      end
      if (record_stall_percent > 0) begin
        if (record_gap > 0) begin
          record_gap--;
          record_ready = 1'b0;
        end else if (random_below(100) < record_stall_percent) begin
          record_gap = random_below(1000) < long_gap_permille ? random_below(300) : random_below(4);
          record_ready = 1'b0;
        end
      end
      if (record_held && !(record_valid && record_data == record_held_data))
        fail($sformatf("record %0d changed or was withdrawn before it was taken (held %h, now valid %b data %h)",
                       record_next, record_held_data, record_valid, record_data));
      if (record_valid && record_ready) begin
        if (record_next >= record_total) begin
          fail($sformatf("record %h beyond the last of the case", record_data));
        end else begin
          if (record_data !== record_words[record_next])
            fail($sformatf("mismatch at record %0d (%s): expected %h got %h", record_next,
                           record_place(record_next), record_words[record_next], record_data));
          record_cycle[record_next] = pix_cycle + 1;
        end
        record_next++;
        last_progress = pix_cycle;
      end
      record_held = record_valid && !record_ready;
      record_held_data = record_data;

      // Watchdog
      if (!watchdog_on || record_next >= record_total)
        last_progress = pix_cycle;
      else if (pix_cycle - last_progress > WATCHDOG_CYCLES)
        fail_now($sformatf("no record for %0d cycles, waiting for record %0d (%s)", WATCHDOG_CYCLES,
                           record_next, record_place(record_next)));
    end
  end

  // APB side checks, allowing irq one cycle to follow a write of IRQ_ENABLE
  bit irq_enable_before = 1'b0;

  always @(negedge apb_pclk) begin : apb_side
    if (!apb_presetn) begin
      if (apb_pready)
        fail("apb_pready is high while apb_presetn is low");
      if (irq)
        fail("irq is high while apb_presetn is low");
    end else if (!irq_enable_model && !irq_enable_before && irq) begin
      fail("irq is high while IRQ_ENABLE is 0");
    end
    irq_enable_before = irq_enable_model;
  end

  // Time limit
  initial begin
    wait (time_limit_ns > 0.0);
    #(time_limit_ns);
    fail_now($sformatf("time limit of %0.0f ns reached in test %s, at record %0d", time_limit_ns, test_name,
                       record_next));
  end

  // APB transfers
  //
  // One process drives the bus, so every call site stays small. A request
  // with at_edge set starts its setup phase at the falling edge at which it
  // is posted, which is how transfers follow back to back.

  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_at_edge = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_answer_data = '0;
  bit apb_answer_error = 1'b0;
  real apb_done_ns = 0.0;

  always begin : apb_driver
    int waited;
    wait (apb_request);
    if (!apb_request_at_edge)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge apb_pclk);
      waited++;
      if (waited > 100)
        fail_now($sformatf("APB %s of %h got no apb_pready", apb_request_write ? "write" : "read",
                           apb_request_address));
    end
    apb_answer_data = apb_prdata;
    apb_answer_error = apb_pslverr;

    // The rising edge between completes the transfer
    @(posedge apb_pclk);
    apb_done_ns = $realtime;
    if (apply_due && apb_request_write && apb_request_address == ADDR_APPLY && !apb_answer_error) begin
      apply_cycle = pix_cycle;
      apply_landing = 1'b1;
      apply_due = 1'b0;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random_below(2) == 1;
    apb_paddr = 12'(random_below(4096));
    apb_pwdata = random_state;
    apb_request = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit at_edge = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_at_edge = at_edge;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit at_edge = 1'b0);
    bit error;
    apb_transfer(1'b0, address, '0, data, error, at_edge);
    if (error)
      fail($sformatf("read of %h answered with apb_pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit at_edge = 1'b0);
    logic [31:0] unused;
    bit error;
    if (address == ADDR_APPLY)
      note_apply(int'(data[7:0]));
    if (address == ADDR_IRQ_ENABLE)
      irq_enable_model = irq_enable_model | data[0];
    apb_transfer(1'b1, address, data, unused, error, at_edge);
    if (address == ADDR_IRQ_ENABLE)
      irq_enable_model = data[0];
    if (error)
      fail($sformatf("write of %h to %h answered with apb_pslverr", data, address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    apb_transfer(write, address, data, value, error);
    if (!error)
      fail($sformatf("%s of %h at %h was not refused", write ? "write" : "read", data, address));
    if (!write && value !== 32'h0)
      fail($sformatf("refused read of %h returned %h", address, value));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic void note_apply(input int tag);
    if (no_config && pix_rst_n)
      apply_due = 1'b1;
    snapshot_valid_model = 1'b1;
    no_config = 1'b0;
    tag_applied = tag;
  endfunction

  // Configuration

  function automatic logic [31:0] frame_word(input int f, input int index);
    return frame_words[f * FRAME_WORDS + index];
  endfunction

  function automatic bit same_configuration(input int f, input int g);
    for (int i = 0; i < 7; i++)
      if (frame_word(f, i) !== frame_word(g, i))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic write_staging(input int f);
    for (int i = 0; i < 6; i++)
      apb_write(STAGING_ADDRESS[i], frame_word(f, i));
  endtask

  task automatic wait_not_busy(output int reads);
    logic [31:0] status;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads++;
      if (reads > 60)
        fail_now("STATUS busy stays set");
    end while (status[0]);
  endtask

  task automatic apply_tag(input int tag);
    int reads;
    wait_not_busy(reads);
    apb_write(ADDR_APPLY, 32'(tag));
  endtask

  task automatic wait_records(input int count);
    wait (record_next >= count);
  endtask

  task automatic pix_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  // STATUS holds a tag and a frame that belong together, and no stray bits
  task automatic check_status(input logic [31:0] status, input int tag_a, input int frame_a, input int tag_b,
                              input int frame_b, input bit zero_allowed, input string what);
    int tag;
    int frame;
    tag = int'(status[15:8]);
    frame = int'(status[31:16]);
    if (status[7:2] != 0)
      fail($sformatf("%s: STATUS %h has bits 7..2 set", what, status));
    if (!((tag == tag_a && frame == frame_a) || (tag == tag_b && frame == frame_b)
          || (zero_allowed && tag == 0 && frame == 0)))
      fail($sformatf("%s: STATUS %h gives tag %h frame %0d, expected tag %h frame %0d or tag %h frame %0d", what,
                     status, status[15:8], frame, tag_a, frame_a, tag_b, frame_b));
  endtask

  // Polls a register until it reads the value under the mask, and fails if it never does
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
    logic [31:0] value;
    for (int i = 0; i < 80; i++) begin
      apb_read(address, value);
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Resets, held for exactly four rising edges of their own clock

  task automatic both_resets_at_start();
    #1.0;
    pix_rst_n = 1'b0;
    apb_presetn = 1'b0;
    snapshot_valid_model = 1'b0;
    no_config = 1'b1;
    irq_enable_model = 1'b0;
    fork
      begin
        repeat (6) @(posedge pix_clk);
        #(pix_period / 4.0);
        pix_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge apb_pclk);
        #(apb_period / 4.0);
        apb_presetn = 1'b1;
      end
    join
  endtask

  // A reset of the pixel side alone, with the snapshot valid and the APB side idle, finds the request waiting
  task automatic pulse_pix_reset(input int cycles);
    request_waits = snapshot_valid_model && apb_presetn && !apb_psel;
    pix_rst_n = 1'b0;
    if (!snapshot_valid_model)
      no_config = 1'b1;
    repeat (cycles) @(posedge pix_clk);
    #(pix_period / 4.0);
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    apb_presetn = 1'b0;
    snapshot_valid_model = 1'b0;
    irq_enable_model = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input int apb_delay_ns);
    fork
      pulse_pix_reset(4);
      begin
        #(apb_delay_ns);
        pulse_apb_reset(4);
      end
    join
    no_config = 1'b1;
  endtask

  // Whole case

  // Applies frame 0's configuration, then each later one during the frame
  // before, and checks every record and the status at the end.
  task automatic run_case(input bit late_staging, input bit enable_irq);
    int trigger;
    int last_tag;
    int last_frame;
    logic [31:0] status;

    if (enable_irq)
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
    write_staging(0);
    apply_tag(int'(frame_word(0, 6)));
    watchdog_on = 1'b1;
    last_tag = int'(frame_word(0, 6));
    last_frame = 0;

    for (int f = 1; f < frame_total; f++) begin
      if (same_configuration(f, f - 1))
        continue;
      if (!late_staging)
        write_staging(f);
      trigger = late_staging ? (record_first[f] - record_first[f - 1]) / 2 : 1;
      wait_records(record_first[f - 1] + trigger);
      if (late_staging)
        write_staging(f);
      apply_tag(int'(frame_word(f, 6)));
      apb_read(ADDR_STATUS, status);
      check_status(status, last_tag, last_frame, int'(frame_word(f - 1, 6)), f - 1, 1'b0,
                   $sformatf("during frame %0d", f - 1));
      last_tag = int'(frame_word(f, 6));
      last_frame = f;
    end

    wait_records(record_total);
    pix_cycles(200);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "frames completed");
    apb_read(ADDR_STATUS, status);
    check_status(status, last_tag, last_frame, last_tag, last_frame, 1'b0, "after the last frame");
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS %h after the last frame: busy set or snapshot valid clear", status));
    if (enable_irq) begin
      expect_register(ADDR_IRQ_STATUS, 32'h1, "frame done after the last frame");
      if (!irq)
        fail("irq is low with frame done and its enable set");
      apb_write(ADDR_IRQ_STATUS, 32'h1);
      expect_register(ADDR_IRQ_STATUS, 32'h0, "frame done cleared");
      apb_cycles(2);
      if (irq)
        fail("irq stays high after frame done was cleared");
    end
  endtask

  // Throughput figures of the workload
  task automatic report_figures();
    longint intervals;
    longint span;
    longint row_cycles;
    longint longest;
    int first;
    int last;
    int previous_last;
    int w;
    int h;
    w = frame_width[0];
    h = frame_height[0];
    intervals = 0;
    span = 0;
    longest = 0;
    for (int p = 0; p < 4; p++) begin
      for (int row = 0; row < h; row++) begin
        first = record_first[0] + (p * h + row) * w;
        last = first + w - 1;
        span += record_cycle[last] - record_cycle[first];
        intervals += w - 1;
        if (row > 0) begin
          previous_last = first - 1;
          row_cycles = record_cycle[last] - record_cycle[previous_last];
          if (row_cycles > longest)
            longest = row_cycles;
        end
      end
    end
    $display("frame of %0d x %0d blocks in %0d cycles", w, h, record_cycle[record_total - 1] - record_cycle[0]);
    $display("FIGURE cycles_per_block %0.3f", real'(span) / real'(intervals));
    $display("FIGURE row_cycles %0d", longest);
  endtask

  // Gap from the last record of a pass to the first of the next, streams at
  // full rate. Both records trail their block's issue equally, so this is the
  // issue gap. A pass that reads the temporal stream takes its first two rows,
  // 2 x width beats, only after it has started. We allow one period for the
  // port register and the ring write and one for the next issue slot, so
  // 2 x 240 + 2 x 18 = 516 cycles at width 240. With an odd height the start
  // set and the current blocks are in by then, as at a row turn, and a pass
  // without temporal records gets the row turn's 18 cycles plus a period.
  task automatic check_pass_starts();
    longint gap;
    longint bound;
    longint temporal_longest;
    longint plain_longest;
    int first;
    int w;
    string kind;
    temporal_longest = 0;
    plain_longest = 0;
    for (int f = 0; f < frame_total; f++) begin
      w = frame_width[f];
      if (frame_height[f] % 2 == 0)
        fail_now($sformatf("frame %0d has an even height, which the pass start bounds do not cover", f));
      for (int p = 1; p < 4; p++) begin
        first = pass_record_first(f, p);
        gap = record_cycle[first] - record_cycle[first - 1];
        bound = frame_mask[f][p] ? 2 * w + 36 : 36;
        kind = frame_mask[f][p] ? "with" : "without";
        $display("frame %0d pass %0d, %s temporal records, starts %0d cycles after the last record of pass %0d", f,
                 p, kind, gap, p - 1);
        if (gap > bound)
          fail($sformatf("frame %0d pass %0d starts %0d cycles after the previous pass, more than %0d", f, p, gap,
                         bound));
        if (frame_mask[f][p] && gap > temporal_longest)
          temporal_longest = gap;
        if (!frame_mask[f][p] && gap > plain_longest)
          plain_longest = gap;
      end
    end
    $display("FIGURE pass_start_cycles %0d", temporal_longest);
    $display("FIGURE pass_start_plain_cycles %0d", plain_longest);
  endtask

  // Tests

  task automatic test_workload();
    time_limit_ns = 3.0e6;
    both_resets_at_start();
    reader_on = 1'b1;
    run_case(1'b0, 1'b1);
    report_figures();
    check_pass_starts();
  endtask

  task automatic test_stalls();
    time_limit_ns = 3.0e6;
    gap_percent = 15 + random_below(30);
    record_stall_percent = 15 + random_below(40);
    long_gap_permille = random_below(30);
    $display("gaps %0d%%, record stalls %0d%%, long gaps %0d per mille", gap_percent, record_stall_percent,
             long_gap_permille);
    both_resets_at_start();
    reader_on = 1'b1;
    run_case(1'b1, 1'b0);
  endtask

  task automatic test_edges();
    time_limit_ns = 2.0e6;
    if ($test$plusargs("seed")) begin
      gap_percent = 10 + random_below(30);
      record_stall_percent = 10 + random_below(30);
      long_gap_permille = random_below(20);
    end
    both_resets_at_start();
    reader_on = 1'b1;
    run_case(1'b0, 1'b1);
  endtask

  task automatic test_turns();
    int first;
    int turns;
    int late;
    longint gap;
    longint shortest;
    longint longest;
    time_limit_ns = 3.0e6;
    turn_holds = 1'b1;
    both_resets_at_start();
    reader_on = 1'b1;
    run_case(1'b0, 1'b0);

    // Gap from the last record of a row to the first of the next, inside a pass
    turns = 0;
    late = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int f = 0; f < frame_total; f++) begin
      for (int k = 1; k < 4 * frame_height[f]; k++) begin
        if (k % frame_height[f] == 0)
          continue;
        first = record_first[f] + k * frame_width[f];
        gap = record_cycle[first] - record_cycle[first - 1];
        turns++;
        if (gap > 18)
          late++;
        if (gap < shortest)
          shortest = gap;
        if (gap > longest)
          longest = gap;
      end
    end
    $display("%0d row turns, %0d with more than 18 cycles between the rows' records, gaps %0d to %0d cycles", turns,
             late, shortest, longest);
    if (late == 0)
      fail("no row turn issued its first block late");
  endtask

  // pix_rst_n alone in mid-traffic, then the block starts again at frame 0
  task automatic test_pix_reset();
    logic [31:0] status;
    logic [31:0] frames;
    int latency_min;
    int latency_max;
    real phase;
    time_limit_ns = 2.0e6;
    both_resets_at_start();
    reader_on = 1'b1;
    write_staging(0);
    apply_tag(int'(frame_word(0, 6)));
    watchdog_on = 1'b1;

    // During frame 0 with every stream moving
    wait_records(record_first[1] / 2 + random_below(8));
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(5);
    apb_read(ADDR_FRAMES, frames);
    if (frames > 32'd1)
      fail($sformatf("FRAMES reads %0d after a pixel reset in frame 0", frames));
    wait_records(record_first[1] + 3);
    apb_read(ADDR_STATUS, status);
    check_status(status, int'(frame_word(0, 6)), 0, int'(frame_word(0, 6)), 0, 1'b0, "after the pixel reset");

    // During frame 1 with the record FIFO full
    wait_records(record_first[1] + 10 + random_below(10));
    record_hold = 1'b1;
    pix_cycles(150);
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(4);
    record_hold = 1'b0;

    // At the start of pass 1
    wait_records(pass_record_first(0, 1) - 1);
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(4);

    wait_records(record_total);
    pix_cycles(200);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "frames completed since the last pixel reset");
    apb_read(ADDR_STATUS, status);
    check_status(status, int'(frame_word(0, 6)), 0, int'(frame_word(0, 6)), 0, 1'b0, "at the end");

    // Pixel resets with the APB side idle and the snapshot valid, at spread APB phases
    latency_min = 1 << 30;
    latency_max = 0;
    for (int round = 0; round < LATENCY_ROUNDS; round++) begin
      pix_cycles(60 + random_below(40));
      @(posedge pix_clk);
      #(pix_period / 4.0);
      phase = $realtime - APB_START_NS - apb_period * $floor(($realtime - APB_START_NS) / apb_period);
      pulse_pix_reset(4);
      for (int i = 0; i < 200 && !ready_seen; i++)
        pix_cycles(1);
      $display("pixel reset %0d released at APB phase %0.2f ns: ready %0d cycles later", round, phase, ready_latency);
      if (!ready_seen || ready_latency != ACCEPT_AFTER_RELEASE)
        fail($sformatf("first stream beat can move %0d cycles after pix_rst_n rose, expected %0d",
                       ready_seen ? ready_latency : 200, ACCEPT_AFTER_RELEASE));
      if (ready_latency < latency_min)
        latency_min = ready_latency;
      if (ready_latency > latency_max)
        latency_max = ready_latency;
    end
    $display("FIGURE pix_reset_ready_min %0d", latency_min);
    $display("FIGURE pix_reset_ready_max %0d", latency_max);

    wait_records(record_total);
    pix_cycles(200);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "frames completed after the reset series");
    $display("%0d pixel resets, %0d records matched after the last", LATENCY_ROUNDS + 3, record_total);
  endtask

  // Register values after an APB reset, with the staging registers written before
  task automatic check_reset_values(input string what);
    expect_register(ADDR_ID, RESET_ID, what);
    for (int i = 0; i < 6; i++)
      expect_register(STAGING_ADDRESS[i], STAGING_RESET[i], what);
    expect_register(ADDR_APPLY, 32'h0, what);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, what);
  endtask

  task automatic write_odd_staging();
    for (int i = 0; i < 6; i++)
      apb_write(STAGING_ADDRESS[i], STAGING_ODD[i]);
  endtask

  // apb_presetn alone in mid-traffic, while the pixel side runs on
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int tag;
    time_limit_ns = 2.0e6;
    tag = int'(frame_word(0, 6));
    both_resets_at_start();
    reader_on = 1'b1;
    write_staging(0);
    apply_tag(tag);
    watchdog_on = 1'b1;
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    write_odd_staging();

    // A read in the first cycle after the release, whose setup phase the next rising edge sees
    wait_records(record_first[1] / 3);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    pulse_apb_reset(5);
    apb_read(ADDR_SEED, value);
    if (value !== RESET_SEED)
      fail($sformatf("SEED read in the first cycle after apb_presetn rose gives %h", value));
    check_reset_values("after apb_presetn");
    apb_read(ADDR_STATUS, status);
    if (status[1])
      fail($sformatf("STATUS %h shows a valid snapshot after apb_presetn", status));
    check_status(status, tag, 0, tag, 0, 1'b1, "after apb_presetn");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "after apb_presetn");

    // The pixel side goes on, and frame 0's completion reaches FRAMES
    wait_records(record_first[1] + 2);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h1, "frames completed after apb_presetn");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "frame done after apb_presetn");
    if (irq)
      fail("irq is high with IRQ_ENABLE back at 0");

    // A write in the first cycle after the release
    write_odd_staging();
    wait_records(record_first[1] + 8);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    pulse_apb_reset(4);
    apb_write(ADDR_PENALTY_U, 32'h1122_3344);
    expect_register(ADDR_PENALTY_U, 32'h1122_3344, "PENALTY_U written in the first cycle after apb_presetn");
    expect_register(ADDR_PENALTY_S, RESET_PENALTY_S, "after the second apb_presetn");
    expect_register(ADDR_SEED, RESET_SEED, "after the second apb_presetn");
    apb_write(ADDR_PENALTY_U, RESET_PENALTY_U);

    // A read that starts while apb_presetn is still low waits for the release
    wait_records(record_first[1] + 20);
    write_odd_staging();
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b0;
    snapshot_valid_model = 1'b0;
    irq_enable_model = 1'b0;
    fork
      begin
        repeat (4) @(posedge apb_pclk);
        #(apb_period / 4.0);
        apb_presetn = 1'b1;
      end
      begin
        @(negedge apb_pclk);
        apb_transfer(1'b0, ADDR_SIZE, '0, value, error, 1'b1);
        if (error || value !== RESET_SIZE)
          fail($sformatf("read started during apb_presetn gives %h, error %b", value, error));
      end
    join

    // The same snapshot applied again, used from the next frame on
    write_staging(0);
    apply_tag(tag + 1);
    wait_records(record_total);
    pix_cycles(200);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "frames completed at the end");
    poll_register(ADDR_STATUS, 32'hFFFF_FF03, {16'(frame_total), 8'(tag + 1), 8'h02}, "status at the end");
    $display("three APB resets, %0d records matched", record_total);

    // A status request raised while apb_presetn is low lands at the end of the settle wait
    restart(tag + 1);
    wait_records(record_first[1] - 8);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b0;
    snapshot_valid_model = 1'b0;
    irq_enable_model = 1'b0;
    wait_records(record_first[1] + 1);
    pix_cycles(20);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b1;
    fork
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
      for (int edge_number = 1; edge_number <= SETTLE_EDGE + 2; edge_number++) begin
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        if (irq !== (edge_number >= SETTLE_EDGE))
          fail($sformatf("irq is %b after APB edge %0d with frame 0's status waiting, expected to rise at edge %0d",
                         irq, edge_number, SETTLE_EDGE));
      end
    join
    expect_register(ADDR_FRAMES, 32'h1, "status waiting through apb_presetn");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "status waiting through apb_presetn");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    wait_records(record_total);
    pix_cycles(200);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "frames completed after the fourth APB reset");
    $display("status request waiting through apb_presetn landed at APB edge %0d", SETTLE_EDGE);
  endtask

  // Restarts the pixel side at frame 0, applying the case's configuration when the snapshot is not valid
  task automatic restart(input int tag);
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(4);
    if (!snapshot_valid_model) begin
      write_staging(0);
      apply_tag(tag);
    end
  endtask

  // Starts a reset of minimum length step cycles of its own clock after the edge at which it is called
  task automatic reset_after(input int kind, input int step);
    if (kind == 1) begin
      repeat (step) @(posedge apb_pclk);
      #(apb_period / 4.0);
      pulse_apb_reset(4);
    end else begin
      repeat (step) @(posedge pix_clk);
      #(pix_period / 4.0);
      if (kind == 0)
        pulse_pix_reset(4);
      else
        pulse_both_resets(random_below(3));
    end
  endtask

  // Resets of minimum length in each cycle of a configuration transfer
  task automatic sweep_configuration(input int kind, input int steps, inout int tag);
    int old_tag;
    int new_tag;
    int reads;
    logic [31:0] status;
    for (int step = 0; step < steps; step++) begin
      restart(tag);
      wait_records(6);
      old_tag = tag_applied;
      new_tag = (old_tag ^ 'h5A ^ step) & 'hFF;
      if (new_tag == old_tag || new_tag == 0)
        new_tag = old_tag ^ 'hA5;
      tag = new_tag;

      // The second rising edge after the setup starts completes the write
      wait_not_busy(reads);
      fork
        apb_write(ADDR_APPLY, 32'(new_tag));
        begin
          @(negedge apb_pclk);
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          reset_after(kind, step);
        end
      join

      // A copy that lands after the pixel side has its own may be taken again, and then counts from frame 1
      if (kind == 0) begin
        wait_records(record_first[1] + 1);
        poll_register(ADDR_STATUS, 32'h0000_FF00, {16'h0, 8'(new_tag), 8'h0},
                      "pixel reset in a configuration transfer");
        apb_read(ADDR_STATUS, status);
        check_status(status, new_tag, 0, new_tag, 1, 1'b0, "pixel reset in a configuration transfer");
      end else if (kind == 1) begin
        wait_records(record_total);
        pix_cycles(100);
        apb_read(ADDR_STATUS, status);
        check_status(status, old_tag, 0, new_tag, 1, 1'b0, "APB reset in a configuration transfer");
        poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "APB reset in a configuration transfer");
      end else begin
        pix_cycles(300);
        write_staging(0);
        tag = new_tag ^ 'h0F;
        apply_tag(tag);
        wait_records(record_first[1] + 1);
        poll_register(ADDR_STATUS, 32'hFFFF_FF00, {16'h0, 8'(tag), 8'h0}, "both resets in a configuration transfer");
      end
    end
  endtask

  // Resets of minimum length in each cycle after a frame's last record
  task automatic sweep_status(input int kind, input int steps, inout int tag);
    logic [31:0] frames;
    logic [31:0] status;
    for (int step = 0; step < steps; step++) begin
      restart(tag);
      wait_records(record_first[1]);
      @(posedge pix_clk);
      reset_after(kind, step);

      apb_read(ADDR_FRAMES, frames);
      if (frames > 32'd1)
        fail($sformatf("FRAMES reads %0d after a reset at the end of frame 0", frames));
      apb_read(ADDR_STATUS, status);
      check_status(status, tag, 0, tag, 0, 1'b1, "reset in a status transfer");
      // The APB side can't have seen the request fall yet, so it must take the count after its reset
      if (kind == 1 && step <= 1)
        poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h1, "APB reset as frame 0 completes");
      if (kind == 1) begin
        wait_records(record_total);
        pix_cycles(100);
        poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "APB reset in a status transfer");
        expect_register(ADDR_IRQ_STATUS, 32'h1, "APB reset in a status transfer");
      end else begin
        if (kind == 2) begin
          pix_cycles(300);
          write_staging(0);
          tag = tag ^ 'h3C;
          apply_tag(tag);
        end
        wait_records(record_first[1] + 1);
        poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h1, "reset in a status transfer, frame 0 again");
        apb_read(ADDR_STATUS, status);
        check_status(status, tag, 0, tag, 0, 1'b0, "reset in a status transfer, frame 0 again");
      end
    end
  endtask

  // Busy time of one transfer in APB cycles, from the write to the first read that shows it clear
  task automatic measure_busy(output int cycles);
    logic [31:0] status;
    longint start;
    restart(tag_applied);
    wait_records(6);
    apply_tag(tag_applied ^ 8'h11);
    start = $rtoi($realtime / apb_period);
    do
      apb_read(ADDR_STATUS, status);
    while (status[0]);
    cycles = int'($rtoi($realtime / apb_period) - start);
  endtask

  task automatic test_configuration_sweep();
    int tag;
    int busy;
    int apb_steps;
    int pix_steps;
    time_limit_ns = 60.0e6;
    tag = int'(frame_word(0, 6));
    both_resets_at_start();
    reader_on = 1'b1;
    watchdog_on = 1'b1;
    measure_busy(busy);
    tag = tag_applied;
    apb_steps = busy + 3;
    pix_steps = $rtoi(apb_steps * apb_period / pix_period) + 3;
    $display("busy for about %0d APB cycles: %0d APB and %0d pixel reset starts", busy, apb_steps, pix_steps);
    sweep_configuration(0, pix_steps, tag);
    sweep_configuration(1, apb_steps, tag);
    sweep_configuration(2, pix_steps, tag);
    $display("%0d resets in configuration transfers", 2 * pix_steps + apb_steps);
  endtask

  task automatic test_status_sweep();
    int tag;
    int apb_steps;
    int pix_steps;
    time_limit_ns = 60.0e6;
    tag = int'(frame_word(0, 6));
    both_resets_at_start();
    reader_on = 1'b1;
    watchdog_on = 1'b1;
    write_staging(0);
    apply_tag(tag);
    apb_steps = 14;
    pix_steps = $rtoi(apb_steps * apb_period / pix_period) + 3;
    sweep_status(0, pix_steps, tag);
    sweep_status(1, apb_steps, tag);
    sweep_status(2, pix_steps, tag);
    $display("%0d resets in status transfers", 2 * pix_steps + apb_steps);
  endtask

  // Resets of minimum length from random points, with random stalls
  task automatic test_random_resets();
    int kind;
    int tag;
    int target;
    bit fetching;
    logic [31:0] status;
    time_limit_ns = 30.0e6;
    tag = int'(frame_word(0, 6));
    gap_percent = 10 + random_below(20);
    record_stall_percent = 10 + random_below(20);
    long_gap_permille = 5;
    both_resets_at_start();
    reader_on = 1'b1;
    watchdog_on = 1'b1;
    write_staging(0);
    apply_tag(tag);
    for (int round = 0; round < 16; round++) begin
      // An APB reset after frame 1's status has landed would leave FRAMES at 0 for good
      kind = random_below(3);
      target = random_below(record_total - 12);
      wait_records(target);
      pix_cycles(random_below(40));
      #(random_below(7));
      fetching = ref_next == 0 && cur_next == 0 && temporal_next == 0;
      case (kind)
        0: pulse_pix_reset(4);
        1: pulse_apb_reset(4);
        default: pulse_both_resets(random_below(15));
      endcase
      if (kind == 1) begin
        apb_read(ADDR_STATUS, status);
        if (status[1])
          fail($sformatf("STATUS %h shows a valid snapshot after apb_presetn", status));

        // An APB reset while the pixel side still fetches its copy may abandon
        // the transfer, and the pixel side then waits for an apply
        if (fetching) begin
          pix_cycles(2000);
          if (ref_next == 0 && cur_next == 0 && temporal_next == 0) begin
            write_staging(0);
            tag = tag ^ 8'h33;
            apply_tag(tag);
          end
        end
        wait_records(record_total);
        pix_cycles(100);
        poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "random APB reset");
      end else if (!snapshot_valid_model) begin
        pix_cycles(100 + random_below(200));
        write_staging(0);
        tag = tag ^ 8'h33;
        apply_tag(tag);
      end
      wait_records(record_first[1] + 1);
      if (kind != 1) begin
        apb_read(ADDR_STATUS, status);
        check_status(status, tag, 0, tag, 1, 1'b1, "random reset");
      end
      restart(tag);
    end
    wait_records(record_total);
    pix_cycles(100);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frame_total), "after the random resets");
  endtask

  // Register map, errors, busy, interrupt, and no stream beat before the first apply
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int tag;
    int reads;
    time_limit_ns = 3.0e6;
    tag = int'(frame_word(0, 6));
    both_resets_at_start();
    reader_on = 1'b1;

    // Reset values
    apb_read(ADDR_ID, value, 1'b0);
    if (value !== RESET_ID)
      fail($sformatf("ID reads %h", value));
    check_reset_values("reset value");
    expect_register(ADDR_STATUS, 32'h0, "reset value");
    expect_register(ADDR_FRAMES, 32'h0, "reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "reset value");

    // Read and write, unlisted bits read 0
    for (int i = 0; i < READ_BACK_COUNT; i++) begin
      apb_write(READ_BACK_ADDRESS[i], READ_BACK_WRITTEN[i]);
      expect_register(READ_BACK_ADDRESS[i], READ_BACK_EXPECTED[i], "read back");
    end

    // Refused transfers change nothing
    for (int i = 0; i < REFUSED_COUNT; i++)
      expect_error(REFUSED_WRITE[i], REFUSED_ADDRESS[i], REFUSED_DATA[i]);
    expect_register(ADDR_SIZE, 32'h0000_0A0A, "after refused writes");
    expect_register(ADDR_ID, RESET_ID, "after refused writes");
    expect_register(ADDR_STATUS, 32'h0, "after refused writes");
    expect_register(ADDR_FRAMES, 32'h0, "after refused writes");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "after refused writes");
    expect_register(ADDR_APPLY, 32'h0, "after refused writes");

    // No stream beat and no record before the first apply
    pix_cycles(3000);
    if (ref_next != 0 || cur_next != 0 || temporal_next != 0 || record_next != 0)
      fail("beats moved before the first apply");

    // Apply, busy, apply while busy
    write_staging(0);
    apb_write(ADDR_APPLY, 32'(tag));
    apb_read(ADDR_STATUS, status, 1'b1);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS %h right after APPLY: busy or snapshot valid clear", status));
    apb_transfer(1'b1, ADDR_APPLY, 32'h0000_00EE, value, error, 1'b1);
    if (!error)
      fail("APPLY while busy was not refused");
    wait_not_busy(reads);
    if (reads > 20)
      fail($sformatf("busy stays set for %0d reads", reads));
    watchdog_on = 1'b1;
    expect_register(ADDR_APPLY, 32'h0, "after APPLY");

    // A staging write during a transfer leaves the snapshot, which frame 1 uses
    apb_write(ADDR_APPLY, 32'(tag));
    apb_write(ADDR_SEED, 32'h0000_7777, 1'b1);
    wait_not_busy(reads);
    expect_register(ADDR_SEED, 32'h0000_7777, "staging written during a transfer");

    // Frame done with its enable set
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "before frame 0 completes");
    if (irq)
      fail("irq high before any frame completed");
    while (record_next < record_first[1] - RECORDS_IN_BLOCK) begin
      @(negedge apb_pclk);
      if (irq)
        fail($sformatf("irq high at record %0d, before frame 0 completed", record_next));
    end
    wait_records(record_first[1]);
    for (int i = 0; i < 100 && !irq; i++)
      @(negedge apb_pclk);
    if (!irq)
      fail("irq did not rise after frame 0 completed");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "frame 0 done");
    expect_register(ADDR_FRAMES, 32'h1, "frame 0 done");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "writing 0 to frame done");
    if (!irq)
      fail("irq fell after writing 0 to frame done");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_cycles(1);
    if (irq)
      fail("irq stays high after frame done was cleared");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "frame done cleared");

    // Frame done with its enable clear, then enabled
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_records(record_total);
    poll_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "frame 1 done");
    expect_register(ADDR_FRAMES, 32'h2, "frame 1 done");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_cycles(1);
    if (!irq)
      fail("irq low with frame done set and its enable set");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_cycles(1);
    if (irq)
      fail("irq stays high after frame done was cleared");
    apb_read(ADDR_STATUS, status);
    if (status !== {16'h1, 8'(tag), 8'h02})
      fail($sformatf("STATUS reads %h at the end, expected tag %h from frame 1", status, tag));

    // A pixel reset fetches the snapshot again, not the staging registers
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(4);
    wait_records(record_first[1] + 1);
    poll_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h1, "frame 0 after a pixel reset");
    pix_cycles(100);
  endtask

  // First applies after a pixel reset, landing at each pixel edge around the end of the settle wait
  task automatic sweep_first_apply();
    bit landed [SWEEP_LAST_EDGE + 1];
    int landing;
    int missing;
    int rounds;
    reader_on = 1'b0;
    watchdog_on = 1'b0;
    record_hold = 1'b0;
    turn_holds = 1'b0;
    foreach (landed[i])
      landed[i] = 1'b0;
    missing = SWEEP_LAST_EDGE - SWEEP_FIRST_EDGE + 1;
    rounds = 0;
    while (missing > 0 && rounds < SWEEP_ROUNDS) begin
      // The APB reset clears snapshot valid, so the pixel side has no copy to fetch
      @(posedge apb_pclk);
      #(apb_period / 4.0);
      pulse_apb_reset(4);
      apb_cycles(2);

      // Each round releases the pixel reset one edge earlier against an apply at a fixed APB edge.
      // The APB phase drifts from round to round, so a pass can skip an edge, and the rounds go
      // on until every edge has had its apply.
      fork
        begin
          repeat (SWEEP_SPAN - 1 - rounds % SWEEP_SPAN) @(posedge pix_clk);
          #(pix_period / 4.0);
          pulse_pix_reset(4);
        end
        begin
          apb_cycles(SWEEP_APPLY_CYCLES);
          apb_write(ADDR_APPLY, 32'(rounds + 1), 1'b1);
        end
      join

      // The pixel side checks the first beat to its edge, and here we only tally the landing edges
      for (int i = 0; i < 100 && !ready_seen; i++)
        pix_cycles(1);
      if (!ready_seen || !apply_landing)
        fail($sformatf("settle sweep round %0d: no first beat after the apply, or the apply was not timed", rounds));
      landing = int'(apply_cycle - release_cycle) + 3;
      if (landing >= SWEEP_FIRST_EDGE && landing <= SWEEP_LAST_EDGE && !landed[landing]) begin
        landed[landing] = 1'b1;
        missing--;
      end
      rounds++;
      apb_cycles(20);
    end
    if (missing > 0)
      fail($sformatf("settle sweep: %0d of pixel edges %0d to %0d got no first apply in %0d rounds", missing,
                     SWEEP_FIRST_EDGE, SWEEP_LAST_EDGE, rounds));
    else
      $display("settle sweep: first applies landed at every pixel edge from %0d to %0d, in %0d rounds",
               SWEEP_FIRST_EDGE, SWEEP_LAST_EDGE, rounds);
  endtask

  // Handshake edges after an APB reset
  //
  // "The nth edge of one clock after an edge of the other" is a count of
  // recorded edges before a time, plus n. The clocks never share an edge time
  // here, and a pixel reset that falls on an APB edge is left unchecked.

  localparam int HANDSHAKE_FIRST_APPLY = 3;
  localparam int HANDSHAKE_LAST_EDGE = 20;
  localparam int HANDSHAKE_ATTEMPTS = 6;
  localparam int HANDSHAKE_READS = 40;
  localparam int FETCH_RESET_LEAD = 14;
  localparam int FETCH_EARLIEST = 17;
  localparam int STATUS_BOUND_LAST = 22;
  localparam int RELEASE_ROUNDS = 40;

  function automatic void edge_fault(input string clock, input longint n);
    errors++;
    $display("error at %0.1f ns: %s edge %0d is not among the recorded edges", $realtime, clock, n);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic real pix_edge_time(input longint n);
    if (n < 1 || n > pix_cycle || pix_cycle - n >= EDGE_RING)
      edge_fault("pix_clk", n);
    return pix_edge_ns[int'(n % EDGE_RING)];
  endfunction

  function automatic real apb_edge_time(input longint m);
    if (m < 1 || m > apb_cycle || apb_cycle - m >= EDGE_RING)
      edge_fault("apb_pclk", m);
    return apb_edge_ns[int'(m % EDGE_RING)];
  endfunction

  // Edges of each clock before a time that has passed
  function automatic longint pix_edges_before(input real t);
    longint n;
    n = pix_cycle;
    while (n > 0 && pix_cycle - n < EDGE_RING - 1 && pix_edge_ns[int'(n % EDGE_RING)] >= t)
      n--;
    return n;
  endfunction

  function automatic longint apb_edges_before(input real t);
    longint m;
    m = apb_cycle;
    while (m > 0 && apb_cycle - m < EDGE_RING - 1 && apb_edge_ns[int'(m % EDGE_RING)] >= t)
      m--;
    return m;
  endfunction

  function automatic longint pix_edge_after_apb(input longint m, input int count);
    return pix_edges_before(apb_edge_time(m)) + count;
  endfunction

  function automatic longint apb_edge_after_pix(input longint n, input int count);
    return apb_edges_before(pix_edge_time(n)) + count;
  endfunction

  function automatic longint later_edge(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  task automatic wait_pix_edge(input longint n);
    while (pix_cycle < n)
      @(negedge pix_clk);
  endtask

  task automatic wait_apb_edge(input longint m);
    while (apb_cycle < m)
      @(negedge apb_pclk);
  endtask

  // Called right after an APB release. The earliest APPLY has its setup phase in
  // the first cycle after the release and waits there for apb_pready. We take
  // its completion edge as we find it (edge 4 here), because edge 3 holds only
  // if the load at edge 2 already counts as out of reset.
  task automatic apply_at_edge(input longint release_count, input int apply_edge, input int tag, output int done_edge);
    logic [31:0] unused;
    bit error;
    repeat (apply_edge == HANDSHAKE_FIRST_APPLY ? 1 : apply_edge - 1) @(negedge apb_pclk);
    apb_transfer(1'b1, ADDR_APPLY, 32'(tag), unused, error, 1'b1);
    snapshot_valid_model = 1'b1;
    no_config = 1'b0;
    tag_applied = tag;
    done_edge = int'(apb_edges_before(apb_done_ns) + 1 - release_count);
    if (error)
      fail($sformatf("APPLY completing at APB edge %0d after apb_presetn rose was refused", done_edge));
    if (apply_edge != HANDSHAKE_FIRST_APPLY && done_edge != apply_edge)
      fail($sformatf("APPLY set up for APB edge %0d after apb_presetn rose completed at edge %0d", apply_edge,
                     done_edge));
  endtask

  // Starts the pixel side at frame 0 of the case, with the case's configuration
  task automatic restart_case(input int tag);
    int reads;
    write_staging(0);
    apply_tag(tag);
    wait_not_busy(reads);
    @(posedge pix_clk);
    #(pix_period / 4.0);
    pulse_pix_reset(4);
  endtask

  // A configuration transfer cut by an APB reset, then an APPLY completing at
  // apply_edge after the release. STATUS is read back to back from the next edge
  // or the one after, and busy must read set in every read loaded before the
  // edge that the handshake's chain gives, and clear from that edge on.
  task automatic cut_and_apply(input int apply_edge, input int cut_cycles, input bit late_reads, input int tag,
                               inout bit seen_before, inout bit seen_at, output int done_edge);
    logic [31:0] status [HANDSHAKE_READS];
    longint load_edge [HANDSHAKE_READS];
    bit error;
    int reads;
    int clear_reads;
    longint release_count;
    longint copy_edge;
    longint take_edge;
    longint drop_edge;
    longint clear_edge;
    bit wrong;

    wait_not_busy(reads);
    apb_write(ADDR_APPLY, 32'(tag ^ 8'h80));
    apb_cycles(cut_cycles);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    pulse_apb_reset(4);
    release_count = apb_cycle;
    apply_at_edge(release_count, apply_edge, tag, done_edge);

    if (late_reads)
      @(negedge apb_pclk);
    reads = 0;
    clear_reads = 0;
    while (reads < HANDSHAKE_READS && clear_reads < 2) begin
      load_edge[reads] = apb_cycle + 1 - release_count;
      apb_transfer(1'b0, ADDR_STATUS, '0, status[reads], error, 1'b1);
      if (error)
        fail("STATUS read answered with apb_pslverr");
      if (!status[reads][0])
        clear_reads++;
      reads++;
    end

    // Copy, acknowledge taken, acknowledge dropped, first read with busy clear
    copy_edge = pix_edge_after_apb(release_count + done_edge, 3);
    wait_pix_edge(copy_edge);
    take_edge = later_edge(apb_edge_after_pix(copy_edge, 3), release_count + SETTLE_EDGE);
    wait_apb_edge(take_edge);
    drop_edge = pix_edge_after_apb(take_edge, 3);
    wait_pix_edge(drop_edge);
    clear_edge = apb_edge_after_pix(drop_edge, 3) - release_count;

    wrong = 1'b0;
    for (int i = 0; i < reads && !wrong; i++) begin
      if (!status[i][1]) begin
        fail($sformatf("STATUS %h read at APB edge %0d after the APPLY shows snapshot valid clear", status[i],
                       load_edge[i]));
        wrong = 1'b1;
      end else if (status[i][0] != (load_edge[i] < clear_edge)) begin
        fail($sformatf("APPLY at APB edge %0d after a cut transfer: STATUS read loaded at edge %0d shows busy %b, expected busy to read clear from edge %0d on (acknowledge taken at edge %0d)", done_edge,
                       load_edge[i], status[i][0], clear_edge, take_edge - release_count));
        wrong = 1'b1;
      end
      if (load_edge[i] == clear_edge - 1)
        seen_before = 1'b1;
      if (load_edge[i] == clear_edge)
        seen_at = 1'b1;
    end
    if (!wrong && load_edge[reads - 1] < clear_edge)
      fail($sformatf("APPLY at APB edge %0d after a cut transfer: busy still set at edge %0d, expected clear from %0d",
                     done_edge, load_edge[reads - 1], clear_edge));
  endtask

  // Each APPLY edge from the earliest to 20, until reads have been loaded both
  // at the edge where busy first reads clear and at the one before. The first
  // round of each edge also runs frame 0 out, to see the new tag at frame 1.
  task automatic sweep_cut_apply(input int case_tag);
    bit seen_before;
    bit seen_at;
    int tag;
    int cut_span;
    int rounds;
    int done_edge;
    int earliest;
    cut_span = 6 + $rtoi(4.0 * pix_period / apb_period);
    rounds = 0;
    for (int k = HANDSHAKE_FIRST_APPLY; k <= HANDSHAKE_LAST_EDGE; k++) begin
      seen_before = 1'b0;
      seen_at = 1'b0;
      for (int attempt = 0; attempt < HANDSHAKE_ATTEMPTS && !(seen_before && seen_at); attempt++) begin
        tag = 'h40 + (k * HANDSHAKE_ATTEMPTS + attempt) % 'h40;
        if (attempt == 0) begin
          restart_case(case_tag);
          wait_records(4);
        end
        cut_and_apply(k, (k + attempt) % cut_span, attempt % 2 == 1, tag, seen_before, seen_at, done_edge);
        if (k == HANDSHAKE_FIRST_APPLY)
          earliest = done_edge;

        // The second APPLY replaces the cut one, and the pixel side uses it from frame 1
        if (attempt == 0) begin
          wait_records(record_total);
          poll_register(ADDR_STATUS, 32'hFFFF_FF00, {16'h1, 8'(tag), 8'h00},
                        $sformatf("APPLY at APB edge %0d after a cut transfer, at frame 1", done_edge));
        end
        rounds++;
      end
      if (!(seen_before && seen_at))
        fail($sformatf("APPLY at APB edge %0d: no read loaded at the edge where busy clears, or the one before, in %0d rounds",
                       k, HANDSHAKE_ATTEMPTS));
    end
    $display("configuration acknowledge: APPLY at every APB edge from the earliest (%0d) to %0d after a cut transfer, %0d rounds",
             earliest, HANDSHAKE_LAST_EDGE, rounds);
  endtask

  // Frame 0 completes around the release of an APB reset, and its status must
  // land at edge 18 or at the third APB edge after the pixel edge that raised
  // it, whichever is later. The decision of the last block comes before its
  // record, so the third APB edge after the record's edge is the latest that
  // the request can land at without the wait. Landings from 2 to 18 are then
  // exact at 18, and later ones are held to that bound.
  task automatic status_at_release(input int delay, input int tag, output int bound);
    longint release_count;
    int irq_edge;
    restart_case(tag);
    wait_records(record_total - 8);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b0;
    snapshot_valid_model = 1'b0;
    irq_enable_model = 1'b0;
    wait_records(record_total - 4);
    pix_cycles(delay);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b1;
    release_count = apb_cycle;
    irq_edge = 0;
    fork
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
      for (int n = 1; n <= 2 * SETTLE_EDGE && irq_edge == 0; n++) begin
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        if (irq)
          irq_edge = n;
      end
    join
    wait_records(record_total);
    wait_pix_edge(record_cycle[record_total - 1]);
    bound = int'(apb_edge_after_pix(record_cycle[record_total - 1], 3) - release_count);

    if (irq_edge == 0)
      fail($sformatf("frame 0's status after apb_presetn: irq still low at APB edge %0d", 2 * SETTLE_EDGE));
    else if (irq_edge < SETTLE_EDGE || irq_edge > later_edge(SETTLE_EDGE, bound))
      fail($sformatf("frame 0's status after apb_presetn, due by APB edge %0d without the wait: irq rose at edge %0d, expected edge %0d to %0d",
                     bound, irq_edge, SETTLE_EDGE, later_edge(SETTLE_EDGE, bound)));
    expect_register(ADDR_FRAMES, 32'h1, "frame 0's status after apb_presetn");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "frame 0's status after apb_presetn");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  task automatic sweep_status_release(input int case_tag);
    bit seen [STATUS_BOUND_LAST + 1];
    int bound;
    int delay;
    int step;
    int rounds;
    int missing;
    foreach (seen[i])
      seen[i] = 1'b0;

    // Four records before the end, at 18 cycles each, and a little above the last bound to start from
    step = $rtoi(apb_period / pix_period);
    if (step < 1)
      step = 1;
    delay = $rtoi(4.0 * 18.0 - STATUS_BOUND_LAST * apb_period / pix_period);
    if (delay < 0)
      delay = 0;
    bound = STATUS_BOUND_LAST + 1;
    rounds = 0;
    while (bound >= 2 && rounds < RELEASE_ROUNDS) begin
      status_at_release(delay, case_tag, bound);
      $display("status at release: delay %0d pixel cycles, bound at APB edge %0d", delay, bound);
      if (bound >= 2 && bound <= STATUS_BOUND_LAST)
        seen[bound] = 1'b1;
      delay += step;
      rounds++;
    end
    missing = 0;
    for (int b = 2; b <= STATUS_BOUND_LAST; b++)
      if (!seen[b])
        missing++;
    if (missing > 0)
      fail($sformatf("status at release: %0d of the bounds 2 to %0d not reached in %0d rounds", missing,
                     STATUS_BOUND_LAST, rounds));
    else
      $display("status request: frame 0's status bounded at every APB edge from 2 to %0d, landed at %0d or by its bound, %0d rounds",
               STATUS_BOUND_LAST, SETTLE_EDGE, rounds);
  endtask

  // A pixel reset against an APPLY that completes in the APB settle wait. The
  // pixel reset falls anywhere from well before the APB reset to the end of the
  // wait, so its fetch request reaches the APB side at each edge. A first APB
  // reset clears snapshot valid, so that no transfer starts before the APPLY.
  task automatic fetch_round(input int offset, input int apply_edge, input int tag, output int fetch_landing,
                             output int source);
    longint apb_release;
    longint pix_release;
    longint settle_pix;
    longint apply_copy;
    longint copy_edge;
    longint take_edge;
    longint drop_edge;
    longint busy_clear;
    longint transfer_edge;
    longint edges_before_fall;
    real fall_ns;
    real drop_ns;
    real gap_ns;
    int done_edge;
    string how;
    fetch_landing = 0;
    source = 0;

    @(posedge apb_pclk);
    #(apb_period / 4.0);
    pulse_apb_reset(4);
    apb_cycles(SETTLE_EDGE + 6);

    @(posedge apb_pclk);
    fork
      begin
        repeat (FETCH_RESET_LEAD) @(posedge apb_pclk);
        #(apb_period / 4.0);
        pulse_apb_reset(4);
        apb_release = apb_cycle;
        apply_at_edge(apb_release, apply_edge, tag, done_edge);
      end
      begin
        repeat (offset) @(posedge pix_clk);
        #(pix_period / 4.0);
        fall_ns = $realtime;
        request_waits = 1'b0;
        pix_rst_n = 1'b0;
        if (!snapshot_valid_model)
          no_config = 1'b1;
        repeat (4) @(posedge pix_clk);
        #(pix_period / 4.0);
        pix_rst_n = 1'b1;
        pix_release = pix_cycle;
      end
    join
    settle_pix = pix_release + SETTLE_EDGE;
    wait_pix_edge(settle_pix);
    edges_before_fall = apb_edges_before(fall_ns);
    fetch_landing = int'(edges_before_fall + 3 - apb_release);
    gap_ns = fall_ns - apb_edge_time(edges_before_fall);
    if (apb_edge_time(edges_before_fall + 1) - fall_ns < gap_ns)
      gap_ns = apb_edge_time(edges_before_fall + 1) - fall_ns;
    if (gap_ns < 0.002) begin
      $display("pixel reset %0d falls on an APB edge, not checked", offset);
      fetch_landing = 0;
      for (int i = 0; i < 400 && !ready_seen; i++)
        pix_cycles(1);
      return;
    end

    // Where the pixel side's copy comes from
    apply_copy = pix_edge_after_apb(apb_release + done_edge, 3);
    if (apply_copy > pix_cycle || fall_ns < pix_edge_time(apply_copy)) begin
      copy_edge = later_edge(apply_copy, settle_pix);
      how = "the APPLY's request, raised before the pixel side took it";
      source = copy_edge > settle_pix ? 4 : 0;
    end else begin
      take_edge = later_edge(apb_edge_after_pix(apply_copy, 3), apb_release + SETTLE_EDGE);
      if (edges_before_fall < take_edge - 2) begin
        copy_edge = settle_pix;
        how = "the APPLY's request, whose acknowledge the reset cut before the APB side took it";
        source = 1;
      end else begin
        wait_apb_edge(take_edge);
        drop_edge = pix_edge_after_apb(take_edge, 3);
        wait_pix_edge(drop_edge);
        drop_ns = pix_edge_time(drop_edge) < fall_ns ? pix_edge_time(drop_edge) : fall_ns;
        busy_clear = apb_edges_before(drop_ns) + 3;
        transfer_edge = later_edge(later_edge(edges_before_fall + 3, busy_clear), take_edge + 1);
        wait_apb_edge(transfer_edge);
        copy_edge = later_edge(settle_pix, pix_edge_after_apb(transfer_edge, 3));
        how = $sformatf("a fetch transfer at APB edge %0d, after the APB side took the acknowledge at %0d",
                        transfer_edge - apb_release, take_edge - apb_release);
        source = copy_edge > settle_pix ? 3 : 2;
      end
    end

    for (int i = 0; i < 400 && !ready_seen; i++)
      pix_cycles(1);
    if (!ready_seen)
      fail($sformatf("pixel reset with its fetch request landing at APB edge %0d: no stream ready", fetch_landing));
    else if (first_beat_cycle != copy_edge + 2)
      fail($sformatf("pixel reset with its fetch request landing at APB edge %0d: first stream beat can move at pixel edge %0d, expected %0d, with the copy from %s", fetch_landing,
                     first_beat_cycle - pix_release, copy_edge + 2 - pix_release, how));
  endtask

  task automatic sweep_fetch();
    bit fetch_seen [HANDSHAKE_LAST_EDGE + 1];
    int sources [5];
    int fetch_landing;
    int source;
    int first;
    int last;
    int step;
    int rounds;
    int missing;
    reader_on = 1'b0;
    watchdog_on = 1'b0;
    foreach (fetch_seen[i])
      fetch_seen[i] = 1'b0;
    foreach (sources[i])
      sources[i] = 0;
    step = apb_period > 2.5 * pix_period ? 2 : 1;
    first = $rtoi((FETCH_RESET_LEAD + 4 - FETCH_EARLIEST) * apb_period / pix_period);
    last = $rtoi((FETCH_RESET_LEAD + 4 + HANDSHAKE_LAST_EDGE) * apb_period / pix_period) + 2;
    rounds = 0;
    for (int offset = first; offset <= last; offset += step) begin
      fetch_round(offset, HANDSHAKE_FIRST_APPLY + rounds % 3, 'h60 + rounds % 'h20, fetch_landing, source);
      if (fetch_landing >= 2 && fetch_landing <= HANDSHAKE_LAST_EDGE)
        fetch_seen[fetch_landing] = 1'b1;
      if (fetch_landing != 0)
        sources[source]++;
      rounds++;
    end
    missing = 0;
    for (int j = 2; j <= HANDSHAKE_LAST_EDGE; j++)
      if (!fetch_seen[j])
        missing++;
    if (missing > 0)
      fail($sformatf("fetch sweep: %0d of the landing edges 2 to %0d not reached in %0d rounds", missing,
                     HANDSHAKE_LAST_EDGE, rounds));
    else
      $display("fetch request: landing at every APB edge from 2 to %0d, first beat checked in %0d rounds", HANDSHAKE_LAST_EDGE,
               rounds);
    $display("first beat after the pixel reset at edge %0d: copy from the APPLY's request %0d, the same after a cut acknowledge %0d, from a fetch transfer %0d",
             ACCEPT_AFTER_RELEASE, sources[0], sources[1], sources[2]);
    $display("first beat later: after the APPLY's request %0d, after a fetch transfer %0d", sources[4], sources[3]);
  endtask

  // Changes the APB period at a rising edge, with both buses idle. The high
  // phase before it is stretched to at least half the new period, so that the
  // rising edges from then on trail a pixel rising edge by APB_SWITCH_LAG_NS.
  // Equal clocks then stay well off each other's edges.
  localparam real APB_SWITCH_LAG_NS = 0.566;

  task automatic switch_apb_period(input real period);
    real rise_ns;
    real first_ns;
    longint pix_edge;
    @(negedge apb_pclk);
    rise_ns = $realtime + apb_period / 2.0;

    // Pixel rising edges are at odd multiples of half its period
    pix_edge = longint'($ceil((rise_ns + period - APB_SWITCH_LAG_NS) / pix_period - 0.5));
    first_ns = pix_period * (real'(pix_edge) + 0.5) + APB_SWITCH_LAG_NS;
    apb_period = 2.0 * (first_ns - period / 2.0 - rise_ns);
    @(posedge apb_pclk);
    apb_period = period;
  endtask

  // Frame 0 of the reset case is the whole case here, so that an APPLY
  // during it is used from frame 1, which has no beats.
  task automatic apb_handshake_at_clocks();
    int tag;
    $display("handshake after apb_presetn: pix_clk %0.3f ns, apb_pclk %0.3f ns", pix_period, apb_period);
    tag = int'(frame_word(0, 6));
    ref_total = ref_first[1];
    cur_total = cur_first[1];
    temporal_total = temporal_first[1];
    record_total = record_first[1];
    both_resets_at_start();
    reader_on = 1'b1;
    watchdog_on = 1'b1;
    sweep_cut_apply(tag);
    sweep_fetch();
    reader_on = 1'b1;
    watchdog_on = 1'b1;
    sweep_status_release(tag);
  endtask

  // Configuration acknowledge, status request and fetch request against each
  // phase of the APB settle wait, at the specified clocks and then at equal ones
  task automatic test_apb_handshake();
    real apb_specified;
    apb_specified = apb_period;
    apb_handshake_at_clocks();
    switch_apb_period(pix_period);
    apb_handshake_at_clocks();
    switch_apb_period(apb_specified);
  endtask

  // Main

  initial begin
    int seed;
    int records_checked;
    string unused;
    pix_rst_n = 1'b1;
    apb_presetn = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "workload": load_case("workload");
      "stalls": load_case("small");
      "edges": load_case("edges");
      "turns": load_case("turns");
      default: load_case("reset");
    endcase

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "edges": test_edges();
      "turns": test_turns();
      "pix_reset": test_pix_reset();
      "apb_reset": begin
        test_apb_reset();
        test_apb_handshake();
      end
      "configuration_sweep": test_configuration_sweep();
      "status_sweep": test_status_sweep();
      "random_resets": test_random_resets();
      "registers": test_registers();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    pix_cycles(50);
    if (errors == 0 && record_next > record_total)
      fail("more records than the case holds");
    records_checked = record_next;

    // The workload run gives the activity for power, so it stays a sustained workload without the sweep
    if (test_name != "workload")
      sweep_first_apply();
    if (errors == 0) begin
      $display("first stream beat checked to the edge after %0d pixel resets", accept_checks);
      $display("test %s: %0d records checked, no error", test_name, records_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
