// The register map behind a zero-wait-state APB3 completer, and the two
// handshakes between the clocks. An apply freezes the staging registers into a
// snapshot that a 4-phase request and acknowledge carries into the pixel
// domain, and the pixel side sends its status back the same way. In both
// directions the receiver copies the sender's held snapshot when its
// synchronized request rises, and the sender changes the snapshot only while
// its request and the synchronized acknowledge are both low.
module apb_registers (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        test_enable,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic        cfg_valid,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [63:0] cfg_penalty,
  output logic [63:0] cfg_update,
  output logic [15:0] cfg_seed,
  output logic [7:0]  cfg_tag,
  input  logic        cfg_take,
  input  logic [15:0] status_frames,
  input  logic [7:0]  status_tag,
  input  logic [15:0] status_effect
);

  // Word addresses
  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_SIZE       = 10'd1;
  localparam logic [9:0] WORD_PENALTY_S  = 10'd2;
  localparam logic [9:0] WORD_PENALTY_U  = 10'd3;
  localparam logic [9:0] WORD_UPDATE_LO  = 10'd4;
  localparam logic [9:0] WORD_UPDATE_HI  = 10'd5;
  localparam logic [9:0] WORD_SEED       = 10'd6;
  localparam logic [9:0] WORD_APPLY      = 10'd7;
  localparam logic [9:0] WORD_STATUS     = 10'd8;
  localparam logic [9:0] WORD_FRAMES     = 10'd9;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd10;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd11;

  // Reset values
  localparam logic [31:0] ID_VALUE        = 32'h3D5E_0001;
  localparam logic [7:0]  RESET_WIDTH     = 8'd240;
  localparam logic [7:0]  RESET_HEIGHT    = 8'd135;
  localparam logic [31:0] RESET_PENALTY_S = 32'h0808_0000;
  localparam logic [31:0] RESET_PENALTY_U = 32'h1020_2020;
  localparam logic [31:0] RESET_UPDATE_LO = 32'h3E02_3F01;
  localparam logic [31:0] RESET_UPDATE_HI = 32'hC040_3B05;
  localparam logic [15:0] RESET_SEED      = 16'hACE1;

  // After its own reset a receiver ignores the synchronized request for this
  // many cycles, and the pixel side sends no status. A reset can cut a request
  // or acknowledge short, and we give the other side time to answer that
  // pulse and drop it before a new snapshot moves.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // APB domain
  logic        apb_in_reset;
  logic [9:0]  word;
  logic        load;
  logic        complete;
  logic        write;
  logic        access_error;
  logic [31:0] read_data;
  logic        width_ok;
  logic        height_ok;
  logic        busy;
  logic        apply;
  logic        fetch_start;
  logic        apb_settled;
  logic        config_ack_seen;
  logic        status_land;
  logic        frame_done;
  logic        irq_status_d;
  logic        irq_enable_d;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [3:0]  apb_settle_q;
  logic        config_request_q;
  logic        snapshot_valid_q;
  logic        status_ack_q;
  logic        irq_status_q;
  logic        irq_enable_q;
  logic        irq_q;

  logic [7:0]  width_q;
  logic [7:0]  height_q;
  logic [31:0] penalty_s_q;
  logic [31:0] penalty_u_q;
  logic [31:0] update_lo_q;
  logic [31:0] update_hi_q;
  logic [15:0] seed_q;

  logic [7:0]  snapshot_width_q;
  logic [7:0]  snapshot_height_q;
  logic [63:0] snapshot_penalty_q;
  logic [63:0] snapshot_update_q;
  logic [15:0] snapshot_seed_q;
  logic [7:0]  snapshot_tag_q;

  logic [15:0] status_copy_frames_q;
  logic [7:0]  status_copy_tag_q;
  logic [15:0] status_copy_effect_q;

  logic        config_ack_sync;
  logic        fetch_sync;
  logic        status_request_sync;

  logic        prdata_clk;
  logic        size_clk;
  logic        penalty_s_clk;
  logic        penalty_u_clk;
  logic        update_lo_clk;
  logic        update_hi_clk;
  logic        seed_clk;
  logic        snapshot_clk;
  logic        status_copy_clk;

  // Pixel domain
  logic        pix_in_reset;
  logic        pix_settled;
  logic        config_land;
  logic        status_differs;
  logic        status_changed;
  logic        status_send;

  logic [3:0]  pix_settle_q;
  logic        config_ack_q;
  logic        fetch_request_q;
  logic        cfg_valid_q;
  logic        status_request_q;
  logic        status_sent_q;

  logic [7:0]  cfg_width_q;
  logic [7:0]  cfg_height_q;
  logic [63:0] cfg_penalty_q;
  logic [63:0] cfg_update_q;
  logic [15:0] cfg_seed_q;
  logic [7:0]  cfg_tag_q;

  logic [15:0] status_snapshot_frames_q;
  logic [7:0]  status_snapshot_tag_q;
  logic [15:0] status_snapshot_effect_q;

  logic        config_request_sync;
  logic        status_ack_sync;

  logic        cfg_clk;
  logic        status_snapshot_clk;

  // APB transfers

  // We take the read data and the error in the setup phase and in every
  // waiting cycle. apb_pready rises after one such load out of reset, so a
  // transfer that starts during the reset release waits.
  assign word = apb_paddr[11:2];
  assign load = apb_psel & ~pready_q;
  assign complete = apb_psel & apb_penable & pready_q;
  assign write = complete & apb_pwrite & ~pslverr_q;

  assign width_ok = (apb_pwdata[7:0] >= 8'd2) & (apb_pwdata[7:0] <= 8'd240);
  assign height_ok = (apb_pwdata[15:8] >= 8'd1) & (apb_pwdata[15:8] <= 8'd135);

  // Read mux and error cases
  always_comb begin
    read_data = 32'd0;
    access_error = 1'b0;
    if (apb_paddr[1:0] != 2'b00) begin
      access_error = 1'b1;
    end else begin
      case (word)
        WORD_ID: begin
          read_data = ID_VALUE;
          access_error = apb_pwrite;
        end
        WORD_SIZE: begin
          read_data = {16'd0, height_q, width_q};
          access_error = apb_pwrite & ~(width_ok & height_ok);
        end
        WORD_PENALTY_S: begin
          read_data = penalty_s_q;
        end
        WORD_PENALTY_U: begin
          read_data = penalty_u_q;
        end
        WORD_UPDATE_LO: begin
          read_data = update_lo_q;
        end
        WORD_UPDATE_HI: begin
          read_data = update_hi_q;
        end
        WORD_SEED: begin
          read_data = {16'd0, seed_q};
        end
        WORD_APPLY: begin
          access_error = apb_pwrite & busy;
        end
        WORD_STATUS: begin
          read_data = {status_copy_effect_q, status_copy_tag_q, 6'd0, snapshot_valid_q, busy};
          access_error = apb_pwrite;
        end
        WORD_FRAMES: begin
          read_data = {16'd0, status_copy_frames_q};
          access_error = apb_pwrite;
        end
        WORD_IRQ_STATUS: begin
          read_data = {31'd0, irq_status_q};
        end
        WORD_IRQ_ENABLE: begin
          read_data = {31'd0, irq_enable_q};
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= load;
      pslverr_q <= load & access_error;
    end
  end

  // Read data has no reset, so a transfer that waits out the release still loads it
  clock_gate u_prdata_gate (
    .clk        (apb_pclk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    prdata_q <= read_data;
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // Staging registers

  // We keep the clock gates of reset registers open during the reset. A
  // simulation that holds the reset low from time zero gives no falling edge,
  // and these registers then clear at a clock edge instead.
  assign apb_in_reset = ~apb_rst_n;

  clock_gate u_size_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_SIZE))),
    .test_enable(test_enable),
    .gated_clk  (size_clk)
  );

  always_ff @(posedge size_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      width_q <= RESET_WIDTH;
      height_q <= RESET_HEIGHT;
    end else begin
      width_q <= apb_pwdata[7:0];
      height_q <= apb_pwdata[15:8];
    end
  end

  clock_gate u_penalty_s_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_PENALTY_S))),
    .test_enable(test_enable),
    .gated_clk  (penalty_s_clk)
  );

  always_ff @(posedge penalty_s_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      penalty_s_q <= RESET_PENALTY_S;
    end else begin
      penalty_s_q <= apb_pwdata;
    end
  end

  clock_gate u_penalty_u_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_PENALTY_U))),
    .test_enable(test_enable),
    .gated_clk  (penalty_u_clk)
  );

  always_ff @(posedge penalty_u_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      penalty_u_q <= RESET_PENALTY_U;
    end else begin
      penalty_u_q <= apb_pwdata;
    end
  end

  clock_gate u_update_lo_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_UPDATE_LO))),
    .test_enable(test_enable),
    .gated_clk  (update_lo_clk)
  );

  always_ff @(posedge update_lo_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      update_lo_q <= RESET_UPDATE_LO;
    end else begin
      update_lo_q <= apb_pwdata;
    end
  end

  clock_gate u_update_hi_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_UPDATE_HI))),
    .test_enable(test_enable),
    .gated_clk  (update_hi_clk)
  );

  always_ff @(posedge update_hi_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      update_hi_q <= RESET_UPDATE_HI;
    end else begin
      update_hi_q <= apb_pwdata;
    end
  end

  clock_gate u_seed_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | (write & (word == WORD_SEED))),
    .test_enable(test_enable),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      seed_q <= RESET_SEED;
    end else begin
      seed_q <= apb_pwdata[15:0];
    end
  end

  // Configuration handshake, APB side

  sync_cell u_config_ack_sync (
    .clk(apb_pclk),
    .d  (config_ack_q),
    .q  (config_ack_sync)
  );

  sync_cell u_fetch_sync (
    .clk(apb_pclk),
    .d  (fetch_request_q),
    .q  (fetch_sync)
  );

  // Busy spans the whole handshake, so after an APB reset we raise no request
  // until the acknowledge is seen low. A pixel request starts a transfer only
  // while apb_psel is low, and never meets an apply. Up to the end of the
  // settle wait we ignore the acknowledge, which may still be the answer to a
  // request that the reset cut short. A request raised in the wait therefore
  // stays high until the wait is over, and no pixel request starts a transfer
  // before then, since one needs an apply after the reset.
  assign config_ack_seen = config_ack_sync & apb_settled;
  assign busy = config_request_q | config_ack_seen;
  assign apply = write & (word == WORD_APPLY);
  assign fetch_start = fetch_sync & snapshot_valid_q & ~busy & ~apb_psel;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_request_q <= 1'b0;
    end else if (apply | fetch_start) begin
      config_request_q <= 1'b1;
    end else if (config_ack_seen) begin
      config_request_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_valid_q <= 1'b0;
    end else if (apply) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  // Snapshot, never reset
  clock_gate u_snapshot_gate (
    .clk        (apb_pclk),
    .enable     (apply),
    .test_enable(test_enable),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_width_q <= width_q;
    snapshot_height_q <= height_q;
    snapshot_penalty_q <= {penalty_u_q, penalty_s_q};
    snapshot_update_q <= {update_hi_q, update_lo_q};
    snapshot_seed_q <= seed_q;
    snapshot_tag_q <= apb_pwdata[7:0];
  end

  // Status handshake, APB side

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_settle_q <= SETTLE_CYCLES;
    end else if (!apb_settled) begin
      apb_settle_q <= apb_settle_q - 4'd1;
    end
  end

  assign apb_settled = (apb_settle_q == 4'd0);

  sync_cell u_status_request_sync (
    .clk(apb_pclk),
    .d  (status_request_q),
    .q  (status_request_sync)
  );

  assign status_land = status_request_sync & ~status_ack_q & apb_settled;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_land | (status_ack_q & status_request_sync);
    end
  end

  clock_gate u_status_copy_gate (
    .clk        (apb_pclk),
    .enable     (apb_in_reset | status_land),
    .test_enable(test_enable),
    .gated_clk  (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_copy_frames_q <= 16'd0;
      status_copy_tag_q <= 8'd0;
      status_copy_effect_q <= 16'd0;
    end else begin
      status_copy_frames_q <= status_snapshot_frames_q;
      status_copy_tag_q <= status_snapshot_tag_q;
      status_copy_effect_q <= status_snapshot_effect_q;
    end
  end

  // Interrupt

  // A frame that lands together with a clearing write stays set
  assign frame_done = status_land & (status_snapshot_frames_q != status_copy_frames_q);
  assign irq_status_d = frame_done | (irq_status_q & ~(write & (word == WORD_IRQ_STATUS) & apb_pwdata[0]));
  assign irq_enable_d = (write & (word == WORD_IRQ_ENABLE)) ? apb_pwdata[0] : irq_enable_q;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status_q <= 1'b0;
      irq_enable_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      irq_q <= irq_status_d & irq_enable_d;
    end
  end

  assign irq = irq_q;

  // Configuration handshake, pixel side

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_settle_q <= SETTLE_CYCLES;
    end else if (!pix_settled) begin
      pix_settle_q <= pix_settle_q - 4'd1;
    end
  end

  assign pix_settled = (pix_settle_q == 4'd0);
  assign pix_in_reset = ~pix_rst_n;

  sync_cell u_config_request_sync (
    .clk(pix_clk),
    .d  (config_request_q),
    .q  (config_request_sync)
  );

  // A request still high after a pixel reset counts as a new one
  assign config_land = config_request_sync & ~config_ack_q & pix_settled;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      config_ack_q <= 1'b0;
      fetch_request_q <= 1'b1;
      cfg_valid_q <= 1'b0;
    end else begin
      config_ack_q <= config_land | (config_ack_q & config_request_sync);
      fetch_request_q <= fetch_request_q & ~config_land;
      cfg_valid_q <= config_land | (cfg_valid_q & ~cfg_take);
    end
  end

  clock_gate u_cfg_gate (
    .clk        (pix_clk),
    .enable     (pix_in_reset | config_land),
    .test_enable(test_enable),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_width_q <= 8'd0;
      cfg_height_q <= 8'd0;
      cfg_penalty_q <= 64'd0;
      cfg_update_q <= 64'd0;
      cfg_seed_q <= 16'd0;
      cfg_tag_q <= 8'd0;
    end else begin
      cfg_width_q <= snapshot_width_q;
      cfg_height_q <= snapshot_height_q;
      cfg_penalty_q <= snapshot_penalty_q;
      cfg_update_q <= snapshot_update_q;
      cfg_seed_q <= snapshot_seed_q;
      cfg_tag_q <= snapshot_tag_q;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_width = cfg_width_q;
  assign cfg_height = cfg_height_q;
  assign cfg_penalty = cfg_penalty_q;
  assign cfg_update = cfg_update_q;
  assign cfg_seed = cfg_seed_q;
  assign cfg_tag = cfg_tag_q;

  // Status handshake, pixel side

  sync_cell u_status_ack_sync (
    .clk(pix_clk),
    .d  (status_ack_q),
    .q  (status_ack_sync)
  );

  // The first status after a pixel reset goes out even if it matches the snapshot
  assign status_differs = (status_frames != status_snapshot_frames_q)
                        | (status_tag != status_snapshot_tag_q)
                        | (status_effect != status_snapshot_effect_q);
  assign status_changed = ~status_sent_q | status_differs;
  assign status_send = status_changed & ~status_request_q & ~status_ack_sync & pix_settled;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_request_q <= 1'b0;
      status_sent_q <= 1'b0;
    end else begin
      status_request_q <= status_send | (status_request_q & ~status_ack_sync);
      status_sent_q <= status_sent_q | status_send;
    end
  end

  // Status snapshot, never reset
  clock_gate u_status_snapshot_gate (
    .clk        (pix_clk),
    .enable     (status_send),
    .test_enable(test_enable),
    .gated_clk  (status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot_frames_q <= status_frames;
    status_snapshot_tag_q <= status_tag;
    status_snapshot_effect_q <= status_effect;
  end

endmodule
