// ======================================================================
// ahb_registers.sv
// AHB-Lite registers, counters and clock-domain crossings
// ======================================================================

module ahb_registers (
  // fabric domain
  input  logic              hclk,
  input  logic              hrst,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  // compute domain
  input  logic              clk,
  input  logic              rst,
  output logic              cfg_valid,
  output logic              cfg_enable,
  output logic signed [4:0] cfg_scale_bias,
  input  logic              count_segment,
  input  logic [3:0]        count_tokens,
  input  logic              count_stall,
  input  logic              error_act_framing,
  input  logic              error_wt_framing,
  input  logic              error_base_tag,
  input  logic              requant_saturated,
  input  logic              segment_busy
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [9:0]  ADDRESS_ID       = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL  = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS   = 10'h002;
  localparam logic [9:0]  ADDRESS_TOKENS   = 10'h004;
  localparam logic [9:0]  ADDRESS_SEGMENTS = 10'h005;
  localparam logic [9:0]  ADDRESS_STALLS   = 10'h006;
  localparam logic [9:0]  ADDRESS_ERRORS   = 10'h007;
  localparam logic [9:0]  ADDRESS_ACTIVE   = 10'h008;

  localparam logic [31:0] ID_VALUE         = 32'h504C_5241;

  // STATUS[15:8], the register map revision: 0x00 in releases 1.0 to 1.2
  localparam logic [7:0]  REVISION         = 8'h01;

  function automatic logic is_snapshot(input logic [9:0] address);
    return address >= ADDRESS_TOKENS && address <= ADDRESS_ACTIVE;
  endfunction

  // ====================================================================
  // Crossings
  // ====================================================================

  logic compute_reset_state;
  logic compute_reset_fabric;
  logic compute_reset_echo;
  logic status_compute_reset;
  logic fabric_reset_state;
  logic fabric_reset_compute;
  logic fabric_reset_echo;
  logic config_request;
  logic config_request_compute;
  logic config_acknowledge;
  logic config_acknowledge_fabric;
  logic config_valid_fabric;
  logic snapshot_request;
  logic snapshot_request_compute;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_fabric;

  // compute into fabric
  sync_cell u_sync_compute_reset    (.clk(hclk), .d(compute_reset_state),  .q(compute_reset_fabric));
  sync_cell u_sync_fabric_echo      (.clk(hclk), .d(fabric_reset_compute), .q(fabric_reset_echo));
  sync_cell u_sync_status_reset     (.clk(hclk), .d(compute_reset_state),  .q(status_compute_reset));
  sync_cell u_sync_config_ack       (.clk(hclk), .d(config_acknowledge),   .q(config_acknowledge_fabric));
  sync_cell u_sync_config_valid     (.clk(hclk), .d(cfg_valid),            .q(config_valid_fabric));
  sync_cell u_sync_snapshot_ack     (.clk(hclk), .d(snapshot_acknowledge), .q(snapshot_acknowledge_fabric));

  // fabric into compute
  sync_cell u_sync_fabric_reset     (.clk(clk),  .d(fabric_reset_state),   .q(fabric_reset_compute));
  sync_cell u_sync_compute_echo     (.clk(clk),  .d(compute_reset_fabric), .q(compute_reset_echo));
  sync_cell u_sync_config_request   (.clk(clk),  .d(config_request),       .q(config_request_compute));
  sync_cell u_sync_snapshot_request (.clk(clk),  .d(snapshot_request),     .q(snapshot_request_compute));

  // reset states
  // Each domain keeps its reset state set after its reset until the other
  // domain has seen it, and its own ends of both handshakes stay idle until
  // the other domain has also seen it end. A reset of any length then drops
  // every handshake in flight at both ends, and no acknowledge from before
  // the reset can answer a later request.
  always_ff @(posedge hclk) begin
    if (hrst)
      fabric_reset_state <= 1'b1;
    else if (fabric_reset_echo)
      fabric_reset_state <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      compute_reset_state <= 1'b1;
    else if (compute_reset_echo)
      compute_reset_state <= 1'b0;
  end

  // ====================================================================
  // Fabric domain
  // ====================================================================

  logic        fabric_crossing_active;
  logic        data_write;
  logic [9:0]  data_address;
  logic        control_enable;
  logic [4:0]  control_scale_bias;
  logic        config_owed;
  logic [5:0]  config_hold;
  logic        snapshot_wait;
  logic [31:0] snapshot_data;
  logic [31:0] snapshot_word;

  logic        transfer;
  logic        snapshot_read;
  logic        control_write;
  logic        config_start;
  logic        config_pending;

  assign fabric_crossing_active = !fabric_reset_state & !fabric_reset_echo & !compute_reset_fabric;

  assign transfer      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign snapshot_read = transfer & !ahb_hwrite & is_snapshot(ahb_haddr[11:2]);
  assign control_write = data_write & (data_address == ADDRESS_CONTROL);

  // address phase
  always_ff @(posedge hclk) begin
    if (hrst) begin
      data_write   <= 1'b0;
      data_address <= '0;
    end else if (ahb_hready) begin
      data_write   <= transfer & ahb_hwrite;
      data_address <= ahb_haddr[11:2];
    end
  end

  // CONTROL
  always_ff @(posedge hclk) begin
    if (hrst) begin
      control_enable     <= 1'b1;
      control_scale_bias <= 5'd0;
    end else if (control_write) begin
      control_enable     <= ahb_hwdata[0];
      control_scale_bias <= ahb_hwdata[12:8];
    end
  end

  // configuration request
  // A transfer is owed after a CONTROL write, and the compute side asks for
  // one by holding cfg_valid low. The holding register has no reset and is
  // loaded only when both ends are idle, so a reset of either side never
  // alters data that the compute side may still be sampling.
  assign config_start = (config_owed | !config_valid_fabric)
                      & fabric_crossing_active
                      & !config_request
                      & !config_acknowledge_fabric;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_owed    <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (control_write)
        config_owed <= 1'b1;
      else if (config_start)
        config_owed <= 1'b0;

      if (!fabric_crossing_active)
        config_request <= 1'b0;
      else if (config_request & config_acknowledge_fabric)
        config_request <= 1'b0;
      else if (config_start)
        config_request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst && config_start)
      config_hold <= {control_scale_bias, control_enable};
  end

  assign config_pending = config_owed | config_request | !config_valid_fabric;

  // snapshot read
  // A read that finds the compute side in reset, or is waiting when the
  // fabric side sees that reset, completes with zero.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      snapshot_wait    <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_data    <= '0;
    end else begin
      if (snapshot_read) begin
        snapshot_wait <= !compute_reset_fabric;
        snapshot_data <= '0;
      end else if (snapshot_wait & compute_reset_fabric) begin
        snapshot_wait <= 1'b0;
        snapshot_data <= '0;
      end else if (snapshot_wait & snapshot_request & snapshot_acknowledge_fabric) begin
        snapshot_wait <= 1'b0;
        snapshot_data <= snapshot_word;
      end

      if (!fabric_crossing_active)
        snapshot_request <= 1'b0;
      else if (snapshot_request & snapshot_acknowledge_fabric)
        snapshot_request <= 1'b0;
      else if (snapshot_wait & !snapshot_acknowledge_fabric)
        snapshot_request <= 1'b1;
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    case (data_address)
      ADDRESS_ID:       ahb_hrdata = ID_VALUE;
      ADDRESS_CONTROL:  ahb_hrdata = {19'd0, control_scale_bias, 7'd0, control_enable};
      ADDRESS_STATUS:   ahb_hrdata = {16'd0, REVISION, 6'd0, config_pending, status_compute_reset};
      ADDRESS_TOKENS,
      ADDRESS_SEGMENTS,
      ADDRESS_STALLS,
      ADDRESS_ERRORS,
      ADDRESS_ACTIVE:   ahb_hrdata = snapshot_data;
      default:          ahb_hrdata = 32'd0;
    endcase
  end

  assign ahb_hreadyout = !snapshot_wait;
  assign ahb_hresp     = 1'b0;

  // ====================================================================
  // Compute domain
  // ====================================================================

  logic        crossing_active;
  logic        snapshot_take;
  logic [31:0] token_count;
  logic [31:0] segment_count;
  logic [31:0] stall_count;
  logic [7:0]  activation_error_count;
  logic [7:0]  weight_error_count;
  logic [7:0]  tag_error_count;
  logic [7:0]  saturation_count;
  logic [31:0] token_hold;
  logic [31:0] segment_hold;
  logic [31:0] stall_hold;
  logic [31:0] error_hold;
  logic [6:0]  active_hold;
  logic        busy_hold;

  assign crossing_active = !compute_reset_state & !compute_reset_echo & !fabric_reset_compute;

  // configuration in use
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid          <= 1'b0;
      cfg_enable         <= 1'b1;
      cfg_scale_bias     <= 5'sd0;
      config_acknowledge <= 1'b0;
    end else if (!crossing_active || !config_request_compute) begin
      config_acknowledge <= 1'b0;
    end else if (!config_acknowledge) begin
      cfg_valid          <= 1'b1;
      cfg_enable         <= config_hold[0];
      cfg_scale_bias     <= config_hold[5:1];
      config_acknowledge <= 1'b1;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      token_count            <= '0;
      segment_count          <= '0;
      stall_count            <= '0;
      activation_error_count <= '0;
      weight_error_count     <= '0;
      tag_error_count        <= '0;
      saturation_count       <= '0;
    end else begin
      if (count_segment) begin
        token_count   <= token_count + 32'(count_tokens);
        segment_count <= segment_count + 32'd1;
      end

      if (count_stall)
        stall_count <= stall_count + 32'd1;

      if (error_act_framing && activation_error_count != 8'hFF)
        activation_error_count <= activation_error_count + 8'd1;

      if (error_wt_framing && weight_error_count != 8'hFF)
        weight_error_count <= weight_error_count + 8'd1;

      if (error_base_tag && tag_error_count != 8'hFF)
        tag_error_count <= tag_error_count + 8'd1;

      if (requant_saturated && saturation_count != 8'hFF)
        saturation_count <= saturation_count + 8'd1;
    end
  end

  // snapshot
  // The holding registers have no reset, for the same reason as config_hold.
  // BUSY is held with ACTIVE's other bits, from the same snapshot.
  assign snapshot_take = crossing_active & snapshot_request_compute & !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (rst)
      snapshot_acknowledge <= 1'b0;
    else if (!crossing_active || !snapshot_request_compute)
      snapshot_acknowledge <= 1'b0;
    else if (snapshot_take)
      snapshot_acknowledge <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && snapshot_take) begin
      token_hold   <= token_count;
      segment_hold <= segment_count;
      stall_hold   <= stall_count;
      error_hold   <= {saturation_count, tag_error_count, weight_error_count, activation_error_count};
      active_hold  <= {cfg_valid, cfg_scale_bias, cfg_enable};
      busy_hold    <= segment_busy;
    end
  end

  // word for the waiting read
  always_comb begin
    snapshot_word = 32'd0;
    case (data_address)
      ADDRESS_TOKENS:   snapshot_word = token_hold;
      ADDRESS_SEGMENTS: snapshot_word = segment_hold;
      ADDRESS_STALLS:   snapshot_word = stall_hold;
      ADDRESS_ERRORS:   snapshot_word = error_hold;
      ADDRESS_ACTIVE:   snapshot_word = {active_hold[6], 14'd0, busy_hold, 3'd0, active_hold[5:1], 7'd0, active_hold[0]};
      default:          snapshot_word = 32'd0;
    endcase
  end

  // holding registers
  // Data that one domain captures from the other's holding register must
  // have stood still since the capturing domain's previous edge, also
  // through a reset of the sending domain.
  assert property (@(posedge clk) !rst & crossing_active & config_request_compute & !config_acknowledge
                   |-> $stable(config_hold));

  assert property (@(posedge hclk) !hrst & snapshot_wait & snapshot_request & snapshot_acknowledge_fabric
                   |-> $stable({token_hold, segment_hold, stall_hold, error_hold, active_hold, busy_hold}));

endmodule
