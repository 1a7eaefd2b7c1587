// Configuration handshake across an APB reset, unit level
`timescale 1ns/1ps

module apb_reset_cases_tb;

  localparam logic [11:0] ADDR_APPLY = 12'h01C;
  localparam logic [7:0] TAG_BEFORE = 8'h11;
  localparam logic [7:0] TAG_CUT = 8'h22;
  localparam logic [7:0] TAG_AFTER = 8'h33;
  localparam int RUN_OUT_EDGE = 90;
  localparam int CUT_LAST = 16;
  localparam int APPLY_FIRST = 2;
  localparam int APPLY_LAST = 20;
  localparam int FETCH_FIRST = 2;
  localparam int FETCH_LAST = 20;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_APPLY = 1;
  localparam int CAUSE_FETCH = 2;

  // Clocks

  // Pixel rising edges come phase_ps after APB rising edges at time zero
  integer apb_ps;
  integer pix_ps;
  integer phase_ps;
  integer reset_edges;
  real apb_period;
  real pix_period;
  real cut_delay;
  logic apb_pclk = 1'b0;
  logic pix_clk = 1'b0;

  initial begin
    if (!$value$plusargs("apb_ps=%d", apb_ps)) apb_ps = 20000;
    if (!$value$plusargs("pix_ps=%d", pix_ps)) pix_ps = 6734;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 4;
    apb_period = apb_ps / 1000.0;
    pix_period = pix_ps / 1000.0;
    cut_delay = 0.35 * apb_period;
    fork
      forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      begin
        real start;
        start = apb_period / 2.0 - pix_period / 2.0 + phase_ps / 1000.0;
        while (start < 0.0) start = start + pix_period;
        #(start);
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      end
    join_none
  end

  // Ports and resets

  logic        apb_presetn = 1'b0;
  logic        pix_rst_pin_n = 1'b0;
  logic        apb_rst_n;
  logic        pix_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        cfg_valid;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [63:0] cfg_penalty;
  logic [63:0] cfg_update;
  logic [15:0] cfg_seed;
  logic [7:0]  cfg_tag;

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .test_mode (1'b0),
    .rst_n_sync(apb_rst_n)
  );

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n     (pix_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_sync(pix_rst_n)
  );

  apb_registers dut (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .test_enable  (1'b0),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_penalty  (cfg_penalty),
    .cfg_update   (cfg_update),
    .cfg_seed     (cfg_seed),
    .cfg_tag      (cfg_tag),
    .cfg_take     (1'b0),
    .status_frames(16'd0),
    .status_tag   (8'd0),
    .status_effect(16'd0)
  );

  // Edge counters

  // APB edges are numbered from the release of apb_presetn, so edge 1 is the
  // first edge that samples the pin high and edge 0 the last that samples it low
  integer apb_count = 0;
  integer apb_base = 0;
  integer pix_count = 0;
  event   apb_tick;

  function automatic integer apb_edge();
    return apb_count - apb_base;
  endfunction

  // Probe state of one case

  bit     armed;
  bit     pix_released;
  integer pending_cause;
  integer episode_cause;
  integer episodes_after_release;
  bit     landed_since_rise;
  integer landings_in_episode;
  bit     pix_landed_since_reset;
  bit     take_waits_for_busy;
  integer take_cause;

  bit     hazard_lost;
  bit     hazard_dropped;
  bit     hazard_stale;
  integer stale_edge;
  bit     hazard_double_episode;
  bit     hazard_double_landing;
  bit     hazard_fetch_redundant;

  integer complete_edge;
  bit     complete_error;
  integer completions;
  integer apply_edge;
  integer apply_pix_count;
  bit     pixel_ack_at_apply;
  bit     sync_ack_at_apply;
  integer land_pix_after_apply;
  integer ack_sync_rise_edge;
  integer apply_take_edge;
  integer apply_busy_read_edge;
  integer fetch_sync_rise_edge;
  integer fetch_start_edge;
  integer fetch_starts;
  integer fetch_take_edge;
  integer fetch_busy_read_edge;
  integer last_take_edge;
  integer last_busy_read_edge;

  integer take_pix_count;
  integer ack_drop_pix_after_take;
  integer ack_drop_apb_count;
  integer busy_read_after_drop;
  realtime cut_time;
  integer cut_pix_count;
  integer ack_fall_pix_after_cut;
  realtime ack_fall_time;
  bit     ack_rose_after_cut;

  task automatic clear_probes();
    armed = 1'b0;
    pending_cause = CAUSE_NONE;
    episode_cause = CAUSE_NONE;
    episodes_after_release = 0;
    landings_in_episode = 0;
    take_waits_for_busy = 1'b0;
    take_cause = CAUSE_NONE;
    hazard_lost = 1'b0;
    hazard_dropped = 1'b0;
    hazard_stale = 1'b0;
    stale_edge = -99;
    hazard_double_episode = 1'b0;
    hazard_double_landing = 1'b0;
    hazard_fetch_redundant = 1'b0;
    completions = 0;
    apply_edge = -99;
    pixel_ack_at_apply = 1'b0;
    sync_ack_at_apply = 1'b0;
    land_pix_after_apply = -99;
    ack_sync_rise_edge = -99;
    apply_take_edge = -99;
    apply_busy_read_edge = -99;
    fetch_sync_rise_edge = -99;
    fetch_start_edge = -99;
    fetch_starts = 0;
    fetch_take_edge = -99;
    fetch_busy_read_edge = -99;
    last_take_edge = -99;
    last_busy_read_edge = -99;
    ack_fall_pix_after_cut = -99;
    ack_rose_after_cut = 1'b0;
    take_pix_count = -99;
    ack_drop_pix_after_take = -99;
    ack_drop_apb_count = -99;
    busy_read_after_drop = -99;
  endtask

  // APB side probes, on values before the edge
  always @(posedge apb_pclk) begin
    apb_count = apb_count + 1;
    if (dut.complete) begin
      completions = completions + 1;
      complete_edge = apb_edge();
      complete_error = dut.pslverr_q;
    end
    if (armed && apb_rst_n && dut.apply) begin
      pending_cause = CAUSE_APPLY;
      apply_edge = apb_edge();
      apply_pix_count = pix_count;
      pixel_ack_at_apply = dut.config_ack_q;
      sync_ack_at_apply = dut.config_ack_sync;
    end else if (armed && apb_rst_n && dut.fetch_start) begin
      pending_cause = CAUSE_FETCH;
      fetch_starts = fetch_starts + 1;
      if (fetch_start_edge == -99) fetch_start_edge = apb_edge();
      if (pix_landed_since_reset && (dut.cfg_tag_q == dut.snapshot_tag_q)) hazard_fetch_redundant = 1'b1;
    end
    -> apb_tick;
  end

  // Pixel side probes
  always @(posedge pix_clk) begin
    pix_count = pix_count + 1;
    if (dut.config_land) begin
      landed_since_rise = 1'b1;
      pix_landed_since_reset = 1'b1;
      landings_in_episode = landings_in_episode + 1;
      if (armed && pix_released && (landings_in_episode > 1)) hazard_double_landing = 1'b1;
      if (armed && (land_pix_after_apply == -99) && (apply_edge != -99)) begin
        land_pix_after_apply = pix_count - apply_pix_count;
      end
    end
  end

  // Request episodes
  always @(posedge dut.config_request_q) begin
    landed_since_rise = 1'b0;
    landings_in_episode = 0;
    episode_cause = pending_cause;
    if (armed) episodes_after_release = episodes_after_release + 1;
  end

  always @(negedge dut.config_request_q) begin
    if (armed && apb_rst_n) begin
      last_take_edge = apb_edge();
      take_waits_for_busy = 1'b1;
      take_cause = episode_cause;
      if (!landed_since_rise) begin
        hazard_stale = 1'b1;
        if (stale_edge == -99) stale_edge = apb_edge();
        if (episode_cause == CAUSE_APPLY) hazard_dropped = 1'b1;
      end
      if ((episode_cause == CAUSE_APPLY) && (apply_take_edge == -99)) begin
        apply_take_edge = apb_edge();
        take_pix_count = pix_count;
      end
      if ((episode_cause == CAUSE_FETCH) && (fetch_take_edge == -99)) fetch_take_edge = apb_edge();
    end
  end

  // A STATUS read loaded at the edge after busy falls reads it clear
  always @(negedge dut.busy) begin
    if (armed && apb_rst_n && take_waits_for_busy) begin
      take_waits_for_busy = 1'b0;
      last_busy_read_edge = apb_edge() + 1;
      if ((take_cause == CAUSE_APPLY) && (apply_busy_read_edge == -99)) begin
        apply_busy_read_edge = apb_edge() + 1;
        if (ack_drop_apb_count != -99) busy_read_after_drop = apb_count + 1 - ack_drop_apb_count;
      end
      if ((take_cause == CAUSE_FETCH) && (fetch_busy_read_edge == -99)) fetch_busy_read_edge = apb_edge() + 1;
    end
  end

  always @(posedge dut.config_ack_sync) begin
    if (armed && (apply_edge != -99) && (ack_sync_rise_edge == -99)) ack_sync_rise_edge = apb_edge();
  end

  always @(posedge dut.fetch_sync) begin
    if (armed && (fetch_sync_rise_edge == -99)) fetch_sync_rise_edge = apb_edge();
  end

  // Pixel acknowledge after the cut, in pixel edges after the reset fell
  always @(dut.config_ack_q) begin
    if (armed && (take_pix_count != -99) && (ack_drop_pix_after_take == -99) && (dut.config_ack_q === 1'b0)) begin
      ack_drop_pix_after_take = pix_count - take_pix_count;
      ack_drop_apb_count = apb_count;
    end
    if (armed && (apply_edge == -99)) begin
      if (dut.config_ack_q === 1'b1) ack_rose_after_cut = 1'b1;
      if (dut.config_ack_q === 1'b0) begin
        ack_fall_pix_after_cut = pix_count - cut_pix_count;
        ack_fall_time = $realtime;
      end
    end
  end

  // APB transfers

  task automatic wait_edge(input integer edge_number);
    while (apb_edge() < edge_number) @(apb_tick);
  endtask

  // Setup phase after edge complete_at - 2, so that with no wait the write completes at edge complete_at
  task automatic apb_write_at(input integer complete_at, input logic [11:0] address, input logic [31:0] data);
    integer count_before;
    wait_edge(complete_at - 2);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(apb_tick);
    #1;
    apb_penable = 1'b1;
    count_before = completions;
    while (completions == count_before) @(apb_tick);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_write_at(apb_edge() + 2, address, data);
  endtask

  // Both resets, then a first apply that lands
  task automatic start_case();
    clear_probes();
    apb_presetn = 1'b0;
    pix_rst_pin_n = 1'b0;
    pix_released = 1'b0;
    pix_landed_since_reset = 1'b0;
    repeat (6) @(posedge apb_pclk);
    #(apb_period / 2.0);
    apb_presetn = 1'b1;
    apb_base = apb_count;
    @(posedge pix_clk);
    #(pix_period / 2.0);
    pix_rst_pin_n = 1'b1;
    pix_released = 1'b1;
    wait_edge(40);
    apb_write(ADDR_APPLY, {24'd0, TAG_BEFORE});
    wait_edge(apb_edge() + 40);
    if ((cfg_tag !== TAG_BEFORE) || dut.busy || !cfg_valid) begin
      $display("SETUP_FAIL tag=%h busy=%b valid=%b", cfg_tag, dut.busy, cfg_valid);
    end
  endtask

  // APB reset held for reset_edges edges, asserted after edge cut_edge
  task automatic apb_reset_after(input integer cut_edge, output logic [3:0] state);
    wait_edge(cut_edge);
    #(cut_delay);
    state = {dut.config_request_q, dut.config_request_sync, dut.config_ack_q, dut.config_ack_sync};
    armed = 1'b1;
    cut_time = $realtime;
    cut_pix_count = pix_count;
    apb_presetn = 1'b0;
    repeat (reset_edges) @(posedge apb_pclk);
    #(apb_period / 2.0);
    apb_presetn = 1'b1;
    apb_base = apb_count;
  endtask

  task automatic pix_reset_after_apb_edge(input integer edge_number);
    wait_edge(edge_number);
    #(0.15 * apb_period);
    pix_rst_pin_n = 1'b0;
    pix_released = 1'b0;
    pix_landed_since_reset = 1'b0;
    landings_in_episode = 0;
    repeat (4) @(posedge pix_clk);
    #(pix_period / 2.0);
    pix_rst_pin_n = 1'b1;
    pix_released = 1'b1;
  endtask

  // Final state and the hazards that it shows
  task automatic finish_case(input logic [7:0] expected_tag, input bit apply_accepted, input bit expect_fetch);
    wait_edge(RUN_OUT_EDGE);
    if (apply_accepted && ((cfg_tag !== expected_tag) || dut.fetch_request_q)) hazard_lost = 1'b1;
    if (hazard_dropped) hazard_lost = 1'b1;
    if (!expect_fetch && (episodes_after_release > (apply_accepted ? 1 : 0))) hazard_double_episode = 1'b1;
  endtask

  // Cases

  task automatic apply_case(input integer cut_offset, input integer apply_at);
    logic [3:0] state;
    integer cut_apply_edge;
    bit accepted;
    start_case();
    apb_write(ADDR_APPLY, {24'd0, TAG_CUT});
    cut_apply_edge = complete_edge;
    apb_reset_after(cut_apply_edge + cut_offset, state);
    apb_write_at(apply_at, ADDR_APPLY, {24'd0, TAG_AFTER});
    accepted = !complete_error;
    finish_case(TAG_AFTER, accepted, 1'b0);
    $display("CASE kind=apply cut=%0d state=%b%b%b%b ackrose=%0d ackfallpix=%0d ackfallapb=%.2f k=%0d done=%0d refused=%0d ackpix=%0d acksync=%0d land=%0d acksyncrise=%0d take=%0d busyread=%0d ackdrop=%0d readafterdrop=%0d episodes=%0d lost=%0d dropped=%0d stale=%0d staleedge=%0d double=%0d doubleland=%0d finaltag=%h",
             cut_offset, state[3], state[2], state[1], state[0], ack_rose_after_cut,
             ack_fall_pix_after_cut, (ack_fall_pix_after_cut == -99) ? -99.0 : (ack_fall_time - cut_time) / apb_period,
             apply_at, complete_edge, !accepted, pixel_ack_at_apply, sync_ack_at_apply, land_pix_after_apply, ack_sync_rise_edge,
             apply_take_edge, apply_busy_read_edge, ack_drop_pix_after_take, busy_read_after_drop, episodes_after_release,
             hazard_lost, hazard_dropped, hazard_stale, stale_edge, hazard_double_episode, hazard_double_landing, cfg_tag);
  endtask

  // The fetch request reaches the APB side's synchronizer output at edge fetch_at
  task automatic fetch_case(input integer cut_offset, input integer apply_at, input integer fetch_at);
    logic [3:0] state;
    bit accepted;
    start_case();
    if (cut_offset >= 0) begin
      apb_write(ADDR_APPLY, {24'd0, TAG_CUT});
      apb_reset_after(complete_edge + cut_offset, state);
    end else begin
      apb_reset_after(apb_edge() + 1, state);
    end
    fork
      apb_write_at(apply_at, ADDR_APPLY, {24'd0, TAG_AFTER});
      pix_reset_after_apb_edge(fetch_at - 2);
    join
    accepted = !complete_error;
    finish_case(TAG_AFTER, accepted, 1'b1);
    $display("CASE kind=fetch cut=%0d k=%0d j=%0d fetchrise=%0d done=%0d refused=%0d take=%0d busyread=%0d fetchstart=%0d fetchstarts=%0d fetchtake=%0d fetchbusyread=%0d episodes=%0d lost=%0d dropped=%0d stale=%0d staleedge=%0d redundant=%0d doubleland=%0d finaltag=%h fetchpending=%0d",
             cut_offset, apply_at, fetch_at, fetch_sync_rise_edge, complete_edge, !accepted, apply_take_edge, apply_busy_read_edge,
             fetch_start_edge, fetch_starts, fetch_take_edge, fetch_busy_read_edge, episodes_after_release, hazard_lost,
             hazard_dropped, hazard_stale, stale_edge, hazard_fetch_redundant, hazard_double_landing, cfg_tag, dut.fetch_request_q);
  endtask

  initial begin
    #1;
    for (int cut = 0; cut <= CUT_LAST; cut++) begin
      for (int k = APPLY_FIRST; k <= APPLY_LAST; k++) apply_case(cut, k);
    end
    for (int cut = -1; cut <= 4; cut++) begin
      for (int k = 4; k <= 16; k += 6) begin
        for (int j = FETCH_FIRST; j <= FETCH_LAST; j++) fetch_case(cut, k, j);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
