// Sequencer of the branch. After an accepted start it places the sync window,
// runs load, forward, exchange, inverse and the two delay scans, then takes
// each signaling window when its last sample is stored and hands the profile
// to the top on prof_go. Once the last symbol's profile is ready the detector
// searches again while the profile waits. The sequencer also holds the branch
// registers, the window offset, and the profile stream, which starts on every
// prof_go.
module branch_control (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        run_start,
  input  logic        sample_stored,
  input  logic [11:0] write_pos,
  output logic        window_start,
  output logic [11:0] window_pos,
  input  logic        window_done,

  // detector
  output logic        arm,
  output logic [7:0]  threshold,
  input  logic        det_valid,
  input  logic [11:0] det_start,
  input  logic        det_reject,

  // transform
  output logic        op_start,
  output logic [2:0]  op_code,
  input  logic        op_busy,
  input  logic        op_done,

  // reference unit
  output logic        pass_start,
  output logic [3:0]  symbol_index,
  output logic        scan_start,
  output logic        scan_second,
  input  logic        pass_done,
  input  logic        est_valid,

  // profile output
  output logic        prof_ready,
  output logic [3:0]  prof_symbol,
  input  logic        prof_go,
  output logic        prof_valid,
  output logic        prof_stream_select,

  // registers and window offset
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic        sts_valid,
  output logic [31:0] sts_rdata,
  input  logic        win_load,
  input  logic [9:0]  win_offset
);

  import bdc_pkg::*;

  // The transform's first stream beat comes this many cycles after op_start.
  // A branch without a profile starts its zero beats just as late, so that
  // every branch's stream begins in the same cycle.
  localparam int STREAM_LATENCY = 5;
  localparam int STREAM_BEATS = FFT_SIZE / POINTS;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_FORWARD = 3'd1;
  localparam logic [2:0] OP_EXCHANGE = 3'd2;
  localparam logic [2:0] OP_INVERSE = 3'd3;
  localparam logic [2:0] OP_STREAM = 3'd4;

  localparam logic [3:0] SEARCH = 4'd0;
  localparam logic [3:0] SETUP = 4'd1;
  localparam logic [3:0] LOAD = 4'd2;
  localparam logic [3:0] FORWARD = 4'd3;
  localparam logic [3:0] EXCHANGE = 4'd4;
  localparam logic [3:0] INVERSE = 4'd5;
  localparam logic [3:0] SCAN_FIRST = 4'd6;
  localparam logic [3:0] SCAN_SECOND = 4'd7;
  localparam logic [3:0] ESTIMATE = 4'd8;
  localparam logic [3:0] CAPTURE = 4'd9;
  localparam logic [3:0] READY = 4'd10;
  localparam logic [3:0] STREAM = 4'd11;
  localparam logic [3:0] ABORT = 4'd12;

  localparam logic [2:0] ADDR_SYMBOLS = 3'd0;
  localparam logic [2:0] ADDR_THRESHOLD = 3'd1;
  localparam logic [2:0] ADDR_STATE = 3'd2;
  localparam logic [2:0] ADDR_WINDOW = 3'd3;

  // registers
  logic [3:0]  symbols_setting;
  logic [7:0]  bootstraps;
  logic [7:0]  rejects;
  logic [9:0]  offset_held;
  logic [9:0]  offset_used;
  logic [11:0] sync_pos;
  logic [3:0]  state;
  logic [3:0]  symbol;
  logic [7:0]  threshold_setting;

  assign threshold = threshold_setting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_setting <= 4'd3;
      threshold_setting <= 8'd8;
      offset_held <= 10'd0;
    end else begin
      if (cfg_valid && cfg_write && cfg_addr == ADDR_SYMBOLS) begin
        symbols_setting <= cfg_wdata[3:0];
      end
      if (cfg_valid && cfg_write && cfg_addr == ADDR_THRESHOLD) begin
        threshold_setting <= cfg_wdata[7:0];
      end
      if (win_load) begin
        offset_held <= win_offset;
      end
    end
  end

  // Reads take the address a cycle after cfg_valid and the branch's output
  // register takes the value, which gives the three cycles of the interface.
  logic       read_valid;
  logic [2:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= 3'd0;
    end else begin
      read_valid <= cfg_valid & ~cfg_write;
      read_addr <= cfg_addr;
    end
  end

  assign sts_valid = read_valid;

  always_comb begin
    case (read_addr)
      ADDR_SYMBOLS: sts_rdata = {28'd0, symbols_setting};
      ADDR_THRESHOLD: sts_rdata = {24'd0, threshold_setting};
      ADDR_STATE: sts_rdata = {8'd0, rejects, bootstraps, symbol, state};
      ADDR_WINDOW: sts_rdata = {6'd0, offset_used, 4'd0, sync_pos};
      default: sts_rdata = 32'd0;
    endcase
  end

  // Window arithmetic. The detector holds det_start until it is armed again,
  // so we read it with det_valid and in setup; the offset in use is the one
  // held at det_valid.
  logic [1:0]  setup_step;
  logic [12:0] detect_distance;
  logic [12:0] sync_sum;
  logic [11:0] signal_pos;
  logic [12:0] offset_next;
  logic [12:0] offset_wide;
  logic [12:0] distance_raw;

  assign offset_wide = {{3{offset_used[9]}}, offset_used};
  assign offset_next = {{3{offset_held[9]}}, offset_held};
  assign distance_raw = {1'b0, write_pos} - {1'b0, det_start};
  assign detect_distance = distance_raw[12] ? distance_raw + 13'(SYMBOL_SAMPLES) : distance_raw;
  assign sync_sum = {1'b0, det_start} + 13'(SYMBOL_SAMPLES - PART_A + 1) + offset_wide;

  assign signal_pos = (sync_pos >= 12'(SYMBOL_SAMPLES - PART_B)) ? sync_pos - 12'(SYMBOL_SAMPLES - PART_B)
                                                                  : sync_pos + 12'(PART_B);

  // window capture: samples still to store up to the window's last
  logic [11:0] capture_count;
  logic [3:0]  windows_captured;
  logic [3:0]  symbols_used;
  logic        counting;
  logic        capture;
  logic        capture_pending;

  assign capture = counting & sample_stored & (capture_count == 12'd1);

  // profile beats
  logic [10:0] beat_count;
  logic        go;

  assign go = prof_go & (beat_count == 11'd0);
  assign prof_valid = (beat_count != 11'd0) & (beat_count <= 11'(STREAM_BEATS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 11'd0;
      prof_stream_select <= 1'b0;
    end else if (go) begin
      beat_count <= 11'(STREAM_BEATS + STREAM_LATENCY);
      prof_stream_select <= prof_ready & ~run_start;
    end else if (beat_count != 11'd0) begin
      beat_count <= beat_count - 11'd1;
      if (beat_count == 11'd1) begin
        prof_stream_select <= 1'b0;
      end
    end
  end

  // sequencer
  logic       launch;
  logic [2:0] launch_code;
  logic       op_finished;
  logic       pass_finished;
  logic       window_finished;
  logic       est_seen;
  logic       next_window;
  logic       transform_free;

  assign arm = state == SEARCH;
  assign symbol_index = symbol;
  assign next_window = capture_pending | capture;
  assign transform_free = !launch && !op_start && !op_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      setup_step <= 2'd0;
      symbol <= 4'd0;
      symbols_used <= 4'd0;
      bootstraps <= 8'd0;
      rejects <= 8'd0;
      offset_used <= 10'd0;
      sync_pos <= 12'd0;
      window_start <= 1'b0;
      window_pos <= 12'd0;
      op_start <= 1'b0;
      op_code <= OP_LOAD;
      launch <= 1'b0;
      launch_code <= OP_LOAD;
      pass_start <= 1'b0;
      scan_start <= 1'b0;
      scan_second <= 1'b0;
      prof_ready <= 1'b0;
      prof_symbol <= 4'd0;
      op_finished <= 1'b0;
      pass_finished <= 1'b0;
      window_finished <= 1'b0;
      est_seen <= 1'b0;
      capture_count <= 12'd0;
      windows_captured <= 4'd0;
      counting <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      window_start <= 1'b0;
      op_start <= 1'b0;
      pass_start <= 1'b0;
      scan_start <= 1'b0;

      if (det_reject) begin
        rejects <= rejects + 8'd1;
      end

      // completion flags
      if (op_start) begin
        op_finished <= 1'b0;
      end else if (op_done) begin
        op_finished <= 1'b1;
      end
      if (pass_start) begin
        pass_finished <= 1'b0;
      end else if (pass_done) begin
        pass_finished <= 1'b1;
      end
      if (window_start) begin
        window_finished <= 1'b0;
      end else if (window_done) begin
        window_finished <= 1'b1;
      end
      if (scan_start && !scan_second) begin
        est_seen <= 1'b0;
      end else if (est_valid) begin
        est_seen <= 1'b1;
      end

      // a pulse to the reference unit goes one cycle ahead of its operation
      if (launch) begin
        launch <= 1'b0;
        op_start <= 1'b1;
        op_code <= launch_code;
      end

      // window captures
      if (capture) begin
        capture_count <= 12'(SYMBOL_SAMPLES);
        windows_captured <= windows_captured + 4'd1;
        capture_pending <= 1'b1;
        if (windows_captured + 4'd1 == symbols_used) begin
          counting <= 1'b0;
        end
      end else if (counting && sample_stored) begin
        capture_count <= capture_count - 12'd1;
      end

      if (run_start && state != SEARCH) begin
        state <= ABORT;
        prof_ready <= 1'b0;
        counting <= 1'b0;
        capture_pending <= 1'b0;
      end else begin
        case (state)
          // The last symbol's profile waits here while the detector searches.
          // A new sync drops it, and a prof_go in the same cycle still streams
          // it, so the setup waits for the transform.
          SEARCH: begin
            if (run_start) begin
              prof_ready <= 1'b0;
            end else if (go && prof_ready) begin
              prof_ready <= 1'b0;
              op_start <= 1'b1;
              op_code <= OP_STREAM;
            end
            if (det_valid) begin
              prof_ready <= 1'b0;
              bootstraps <= bootstraps + 8'd1;
              offset_used <= offset_held;
              symbols_used <= symbols_setting;
              symbol <= 4'd0;
              capture_count <= 12'(offset_next + 13'(SYMBOL_SAMPLES + PART_B + 1) - detect_distance);
              windows_captured <= 4'd0;
              counting <= symbols_setting != 4'd0;
              capture_pending <= 1'b0;
              setup_step <= 2'd0;
              state <= SETUP;
            end
          end

          SETUP: begin
            if (setup_step != 2'd2) begin
              setup_step <= setup_step + 2'd1;
            end
            if (setup_step == 2'd0) begin
              sync_pos <= (sync_sum >= 13'(SYMBOL_SAMPLES)) ? 12'(sync_sum - 13'(SYMBOL_SAMPLES)) : sync_sum[11:0];
            end
            if (setup_step == 2'd2 && transform_free) begin
              window_start <= 1'b1;
              window_pos <= sync_pos;
              op_start <= 1'b1;
              op_code <= OP_LOAD;
              state <= LOAD;
            end
          end

          LOAD: begin
            if (!op_start && op_finished && window_finished) begin
              op_start <= 1'b1;
              op_code <= OP_FORWARD;
              state <= FORWARD;
            end
          end

          FORWARD: begin
            if (op_done) begin
              pass_start <= 1'b1;
              launch <= 1'b1;
              launch_code <= OP_EXCHANGE;
              state <= EXCHANGE;
            end
          end

          EXCHANGE: begin
            if (!launch && !op_start && op_finished && pass_finished) begin
              op_start <= 1'b1;
              op_code <= OP_INVERSE;
              state <= INVERSE;
            end
          end

          INVERSE: begin
            if (op_done && symbol == 4'd0) begin
              scan_start <= 1'b1;
              scan_second <= 1'b0;
              launch <= 1'b1;
              launch_code <= OP_STREAM;
              state <= SCAN_FIRST;
            end else if (op_done) begin
              prof_ready <= 1'b1;
              prof_symbol <= symbol;
              state <= symbol == symbols_used ? SEARCH : READY;
            end
          end

          SCAN_FIRST: begin
            if (!launch && !op_start && op_finished) begin
              scan_start <= 1'b1;
              scan_second <= 1'b1;
              launch <= 1'b1;
              launch_code <= OP_STREAM;
              state <= SCAN_SECOND;
            end
          end

          SCAN_SECOND: begin
            if (!launch && !op_start && op_finished) begin
              state <= ESTIMATE;
            end
          end

          ESTIMATE, CAPTURE: begin
            if (state == CAPTURE || est_seen) begin
              if (symbols_used == 4'd0) begin
                state <= SEARCH;
              end else if (next_window) begin
                capture_pending <= 1'b0;
                symbol <= symbol + 4'd1;
                window_start <= 1'b1;
                window_pos <= signal_pos;
                op_start <= 1'b1;
                op_code <= OP_LOAD;
                state <= LOAD;
              end else begin
                state <= CAPTURE;
              end
            end
          end

          READY: begin
            if (go) begin
              prof_ready <= 1'b0;
              op_start <= 1'b1;
              op_code <= OP_STREAM;
              state <= STREAM;
            end else if (next_window) begin
              prof_ready <= 1'b0;
              capture_pending <= 1'b0;
              symbol <= symbol + 4'd1;
              window_start <= 1'b1;
              window_pos <= signal_pos;
              op_start <= 1'b1;
              op_code <= OP_LOAD;
              state <= LOAD;
            end
          end

          STREAM: begin
            if (!op_start && op_finished) begin
              if (next_window) begin
                capture_pending <= 1'b0;
                symbol <= symbol + 4'd1;
                window_start <= 1'b1;
                window_pos <= signal_pos;
                op_start <= 1'b1;
                op_code <= OP_LOAD;
                state <= LOAD;
              end else begin
                state <= CAPTURE;
              end
            end
          end

          default: begin
            if (transform_free) begin
              state <= SEARCH;
            end
          end
        endcase
      end
    end
  end

endmodule
