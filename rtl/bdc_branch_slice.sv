// Top-side logic of one branch, placed above it in the north strip. It holds
// the port registers to and from the branch, the branch's magnitude and
// weight stages, and the registers WIN_OFFSET k, EST k and DET k with the
// automatic window offset, which counts from the offset that the branch
// applied at the sync. The link reaches it through the request and
// response hops, so only those narrow buses, the lockstep's event bits and
// the weighted profile leave the slice.
module bdc_branch_slice #(
  parameter int BRANCH = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  request_valid,
  input  logic                                  request_write,
  input  logic [1:0]                            request_branch,
  input  logic [3:0]                            request_addr,
  input  logic [9:0]                            request_data,
  output logic                                  response_valid,
  output logic [31:0]                           response_data,

  input  logic                                  go,
  input  logic                                  go_member,
  input  logic                                  go_stream,
  output logic                                  prof_ready,
  output logic [bdc_pkg::SYMBOL_BITS-1:0]       prof_symbol,
  output logic                                  det_valid,
  output logic                                  weighted_valid,
  output logic [bdc_pkg::POINTS-1:0][24:0]      weighted,

  output logic                                  branch_prof_go,
  output logic                                  branch_win_load,
  output logic [bdc_pkg::WIN_BITS-1:0]          branch_win_offset,
  output logic                                  branch_cfg_valid,
  output logic                                  branch_cfg_write,
  output logic [bdc_pkg::CFG_ADDR_BITS-1:0]     branch_cfg_addr,
  output logic [7:0]                            branch_cfg_wdata,
  input  logic                                  branch_prof_ready,
  input  logic [bdc_pkg::SYMBOL_BITS-1:0]       branch_prof_symbol,
  input  logic                                  branch_prof_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [bdc_pkg::PROF_WIDTH-1:0]        branch_prof_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  branch_det_valid,
  input  logic [bdc_pkg::DET_START_BITS-1:0]    branch_det_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [bdc_pkg::DET_METRIC_BITS-1:0]   branch_det_metric,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  branch_est_valid,
  input  logic [bdc_pkg::EST_WEIGHT_BITS-1:0]   branch_est_weight,
  input  logic [bdc_pkg::EST_DELAY_BITS-1:0]    branch_est_delay,
  input  logic                                  branch_sts_valid,
  input  logic [31:0]                           branch_sts_rdata
);

  import bdc_pkg::*;

  // slice register numbers on the request path; 0 to 7 are the branch's own
  localparam logic [3:0] REG_WIN_OFFSET = 4'h8;
  localparam logic [3:0] REG_EST = 4'h9;
  localparam logic [3:0] REG_DET = 4'hA;
  localparam logic [3:0] REG_CTRL = 4'hC;
  localparam logic [3:0] REG_WIN_GUARD = 4'hD;

  logic                           selected;
  logic                           branch_access;
  logic                           offset_write;
  logic                           local_read;
  logic [31:0]                    local_data;
  logic                           auto_offsets;
  logic [7:0]                     win_guard;
  logic                           est_seen;
  logic [EST_WEIGHT_BITS-1:0]     est_weight;
  logic [EST_DELAY_BITS-1:0]      est_delay;
  logic [DET_START_BITS-1:0]      det_start;
  logic [DET_METRIC_BITS-2:0]     det_metric_low;
  logic [WIN_BITS-1:0]            offset_held;
  logic [WIN_BITS-1:0]            offset_held_d;
  logic [WIN_BITS-1:0]            offset_applied;
  logic [12:0]                    offset_sum;
  logic [WIN_BITS-1:0]            offset_value;
  logic                           offset_due;
  logic [EST_WEIGHT_BITS-1:0]     weight;
  logic                           prof_valid;
  logic [POINTS*2*STREAM_BITS-1:0] points;
  logic [1:0]                     valid_pipe;
  logic                           cfg_clk;
  logic                           guard_write;
  logic                           guard_clk;
  logic                           est_clk;
  logic                           det_clk;
  logic                           offset_load;
  logic                           offset_clk;
  logic                           response_load;
  logic                           response_clk;
  logic                           weight_clk;
  logic                           points_clk;

  // request decode
  assign selected = request_valid && request_branch == 2'(BRANCH);
  assign branch_access = selected && !request_addr[3];
  assign offset_write = selected && request_write && request_addr == REG_WIN_OFFSET;
  assign local_read = selected && !request_write && request_addr[3];

  // branch register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_cfg_valid <= 1'b0;
      branch_cfg_write <= 1'b0;
    end else begin
      branch_cfg_valid <= branch_access;
      branch_cfg_write <= request_write;
    end
  end

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(branch_access),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    branch_cfg_addr <= request_addr[CFG_ADDR_BITS-1:0];
    branch_cfg_wdata <= request_data[7:0];
  end

  // Settings for the automatic offset. Writes of CTRL and WIN_GUARD reach
  // every slice, whatever the branch field says. Each gate of a register
  // with a reset also runs while the reset is asserted, so that the register
  // takes its reset value in a simulation that starts with the reset low.
  assign guard_write = request_valid && request_write && request_addr == REG_WIN_GUARD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_offsets <= 1'b1;
    end else if (request_valid && request_write && request_addr == REG_CTRL) begin
      auto_offsets <= request_data[4];
    end
  end

  clock_gate u_guard_gate (
    .clk(clk),
    .enable(guard_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_guard <= 8'd8;
    end else begin
      win_guard <= request_data[7:0];
    end
  end

  // The estimate and sync start registers take the branch's held outputs
  // directly in the cycle of their strobe, so they are also the capture
  // registers of those ports. The metric's top bit is always 0 and is not
  // kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_seen <= 1'b0;
    end else begin
      est_seen <= branch_est_valid;
    end
  end

  clock_gate u_est_gate (
    .clk(clk),
    .enable(branch_est_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(est_clk)
  );

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_weight <= '0;
      est_delay <= '0;
    end else begin
      est_weight <= branch_est_weight;
      est_delay <= branch_est_delay;
    end
  end

  // The offset that the branch applied at this bootstrap's sync. The branch
  // loads win_offset into its own register a cycle after this slice drives
  // it, so offset_held follows that register, and takes the held value into
  // use in the cycle before its det_valid output rises, which is the value
  // of offset_held_d in the cycle when det_valid reaches the slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_held <= '0;
      offset_held_d <= '0;
    end else begin
      offset_held <= branch_win_offset;
      offset_held_d <= offset_held;
    end
  end

  // sync start, its metric and the offset applied at it
  clock_gate u_det_gate (
    .clk(clk),
    .enable(branch_det_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(det_clk)
  );

  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_start <= '0;
      det_metric_low <= '0;
      offset_applied <= '0;
    end else begin
      det_start <= branch_det_start;
      det_metric_low <= branch_det_metric[DET_METRIC_BITS-2:0];
      offset_applied <= offset_held_d;
    end
  end

  // automatic window offset from the offset applied at the sync, held to
  // -256 to 255
  always_comb begin
    offset_sum = 13'(signed'(offset_applied)) + 13'(signed'(est_delay)) - 13'(win_guard);
    if (signed'(offset_sum) > 13'sd255) begin
      offset_value = 10'd255;
    end else if (signed'(offset_sum) < -13'sd256) begin
      offset_value = 10'h300;
    end else begin
      offset_value = offset_sum[WIN_BITS-1:0];
    end
    offset_due = auto_offsets && est_seen;
  end

  // WIN_OFFSET k drives the branch's win_offset port. A link write and an
  // automatic offset in the same cycle: the link wins.
  assign offset_load = offset_write || offset_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_win_load <= 1'b0;
    end else begin
      branch_win_load <= offset_load;
    end
  end

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_win_offset <= '0;
    end else begin
      branch_win_offset <= offset_write ? request_data : offset_value;
    end
  end

  // read responses, 0 between them for the OR chain
  always_comb begin
    local_data = '0;
    if (local_read) begin
      case (request_addr)
        REG_WIN_OFFSET: local_data = 32'(branch_win_offset);
        REG_EST: local_data = {5'd0, est_delay, 8'd0, est_weight};
        REG_DET: local_data = {4'd0, det_start, 1'b0, det_metric_low};
        default: local_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= branch_sts_valid || local_read;
    end
  end

  // The response register also loads in the cycle after each response, which
  // brings back the 0 that the OR chain in the hops needs between responses.
  assign response_load = branch_sts_valid || local_read || response_valid;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= branch_sts_valid ? branch_sts_rdata : local_data;
    end
  end

  // lockstep events and prof_go. A branch that another start holds gets no
  // prof_go and keeps its profile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_ready <= 1'b0;
      prof_symbol <= '0;
      det_valid <= 1'b0;
      branch_prof_go <= 1'b0;
    end else begin
      prof_ready <= branch_prof_ready;
      prof_symbol <= branch_prof_symbol;
      det_valid <= branch_det_valid;
      branch_prof_go <= go && go_stream;
    end
  end

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= go_member ? est_weight : '0;
    end
  end

  // profile, stage 1: capture above the branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_valid <= 1'b0;
      valid_pipe <= '0;
    end else begin
      prof_valid <= branch_prof_valid;
      valid_pipe <= {valid_pipe[0], prof_valid};
    end
  end

  // Every branch that gets prof_go streams, zeros if it has no profile, so
  // the streaming slices' valids rise and fall together, and the sums leave
  // out a slice that does not stream. Only the 17 bits of each part that the
  // branch drives are kept.
  clock_gate u_points_gate (
    .clk(clk),
    .enable(branch_prof_valid),
    .test_enable(scan_en),
    .gated_clk(points_clk)
  );

  always_ff @(posedge points_clk) begin
    for (int p = 0; p < 2 * POINTS; p++) begin
      points[STREAM_BITS*p +: STREAM_BITS] <= branch_prof_data[PROF_BITS*p +: STREAM_BITS];
    end
  end

  // stages 2 and 3
  bdc_combiner_slice u_weight (
    .clk(clk),
    .scan_en(scan_en),
    .point_valid(prof_valid),
    .magnitude_valid(valid_pipe[0]),
    .points(points),
    .weight(weight),
    .weighted(weighted)
  );

  assign weighted_valid = valid_pipe[1];

endmodule
