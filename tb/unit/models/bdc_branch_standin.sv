// Behavioural stand-in for bdc_branch, driven by commands on its tuner port
module bdc_branch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         tuner_valid,
  input  logic [9:0]   tuner_i,
  input  logic [9:0]   tuner_q,
  output logic         prof_ready,
  output logic [3:0]   prof_symbol,
  input  logic         prof_go,
  output logic         prof_valid,
  output logic [159:0] prof_data,
  output logic         det_valid,
  output logic [11:0]  det_start,
  output logic [15:0]  det_metric,
  output logic         est_valid,
  output logic [7:0]   est_weight,
  output logic [10:0]  est_delay,
  input  logic         win_load,
  input  logic [9:0]   win_offset,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_addr,
  input  logic [7:0]   cfg_wdata,
  output logic         sts_valid,
  output logic [31:0]  sts_rdata
);

  // commands: opcode in tuner_i[9:6], argument in {tuner_i[5:0], tuner_q}
  localparam logic [3:0] OP_PEAK_BIN = 4'd1;
  localparam logic [3:0] OP_SECOND_BIN = 4'd2;
  localparam logic [3:0] OP_PEAK_LEVEL = 4'd3;
  localparam logic [3:0] OP_FLOOR = 4'd4;
  localparam logic [3:0] OP_READY = 4'd5;
  localparam logic [3:0] OP_DROP = 4'd6;
  localparam logic [3:0] OP_EST = 4'd7;
  localparam logic [3:0] OP_DELAY = 4'd8;
  localparam logic [3:0] OP_DET = 4'd9;
  localparam logic [3:0] OP_SCALE = 4'd10;
  localparam logic [3:0] OP_CUT = 4'd11;

  logic         tuner_valid_q;
  logic [9:0]   tuner_i_q;
  logic [9:0]   tuner_q_q;
  logic         prof_go_q;
  logic         win_load_q;
  logic [9:0]   win_offset_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [2:0]   cfg_addr_q;
  logic [7:0]   cfg_wdata_q;
  logic         rst_q_n;
  logic [3:0]   opcode;
  logic [15:0]  argument;

  // profile shape
  logic [10:0]  peak_bin;
  logic [10:0]  second_bin;
  logic         second_on;
  logic [15:0]  peak_level;
  logic [7:0]   floor_level;
  logic [15:0]  floor_scale;
  logic [10:0]  delay_held;

  // stream
  logic         streaming;
  logic         stream_real;
  logic [9:0]   beat;
  logic [9:0]   last_beat;
  logic [9:0]   cut_beat;

  // registers and read pipe
  logic [7:0][31:0] registers;
  logic         read_pending;
  logic [31:0]  read_data;
  logic [7:0]   go_count;
  int           cycle;
  int           last_access;
  int           protocol_errors = 0;

  // shared with the bench's expectation
  function automatic logic [39:0] point(input int t, input logic [10:0] peak, input logic [10:0] second,
                                        input logic second_enable, input logic [15:0] level,
                                        input logic [7:0] floor_amplitude, input logic [15:0] scale);
    int value_i;
    int value_q;
    int span;
    span = 2 * int'(floor_amplitude) + 1;
    if (t == int'(peak) || (second_enable && t == int'(second))) begin
      value_i = int'(signed'(level));
      value_q = -(int'(signed'(level)) / 2);
    end else begin
      value_i = (((t * 37 + 11) % span) - int'(floor_amplitude)) * int'(scale);
      value_q = (((t * 53 + 5) % span) - int'(floor_amplitude)) * int'(scale);
    end
    return {20'(value_i), 20'(value_q)};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q_n <= 1'b0;
    end else begin
      rst_q_n <= 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_q_n) begin
    if (!rst_q_n) begin
      tuner_valid_q <= 1'b0;
      prof_go_q <= 1'b0;
      win_load_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      tuner_valid_q <= tuner_valid;
      prof_go_q <= prof_go;
      win_load_q <= win_load;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    tuner_i_q <= tuner_i;
    tuner_q_q <= tuner_q;
    win_offset_q <= win_offset;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  assign opcode = tuner_i_q[9:6];
  assign argument = {tuner_i_q[5:0], tuner_q_q};
  assign scan_out = scan_en ? scan_in : 4'b0;

  always_ff @(posedge clk or negedge rst_q_n) begin
    if (!rst_q_n) begin
      cycle <= 0;
      last_access <= -100;
      peak_bin <= '0;
      second_bin <= '0;
      second_on <= 1'b0;
      peak_level <= 16'd1000;
      floor_level <= 8'd10;
      floor_scale <= 16'd1;
      delay_held <= '0;
      prof_ready <= 1'b0;
      prof_symbol <= '0;
      prof_valid <= 1'b0;
      prof_data <= '0;
      streaming <= 1'b0;
      stream_real <= 1'b0;
      beat <= '0;
      last_beat <= 10'(bdc_pkg::FFT_SIZE / bdc_pkg::POINTS - 1);
      cut_beat <= 10'(bdc_pkg::FFT_SIZE / bdc_pkg::POINTS - 1);
      det_valid <= 1'b0;
      det_start <= '0;
      det_metric <= '0;
      est_valid <= 1'b0;
      est_weight <= '0;
      est_delay <= '0;
      registers <= '0;
      registers[0] <= 32'd3;
      registers[1] <= 32'd8;
      read_pending <= 1'b0;
      read_data <= '0;
      sts_valid <= 1'b0;
      sts_rdata <= '0;
      go_count <= '0;
    end else begin
      cycle <= cycle + 1;
      det_valid <= 1'b0;
      est_valid <= 1'b0;

      // commands
      if (tuner_valid_q) begin
        case (opcode)
          OP_PEAK_BIN: peak_bin <= argument[10:0];
          OP_SECOND_BIN: begin
            second_bin <= argument[10:0];
            second_on <= argument[15];
          end
          OP_PEAK_LEVEL: peak_level <= argument;
          OP_FLOOR: floor_level <= argument[7:0];
          OP_SCALE: floor_scale <= argument;
          OP_CUT: cut_beat <= argument[9:0];
          OP_READY: begin
            prof_ready <= 1'b1;
            prof_symbol <= argument[3:0];
          end
          OP_DROP: prof_ready <= 1'b0;
          OP_EST: begin
            est_valid <= 1'b1;
            est_weight <= argument[7:0];
            est_delay <= delay_held;
          end
          OP_DELAY: delay_held <= argument[10:0];
          OP_DET: begin
            det_valid <= 1'b1;
            det_start <= argument[11:0];
            det_metric <= {4'hA, argument[11:0]};
          end
          default: begin
            $error("stand-in: unknown command %0d", opcode);
            protocol_errors++;
          end
        endcase
      end

      // profile stream, from the cycle after the registered prof_go
      prof_valid <= 1'b0;
      prof_data <= '0;
      if (prof_go_q) begin
        if (streaming) begin
          $error("stand-in: prof_go during a stream");
          protocol_errors++;
        end
        go_count <= go_count + 1'b1;
        streaming <= 1'b1;
        stream_real <= prof_ready;
        prof_ready <= 1'b0;
        beat <= 10'd1;
        last_beat <= cut_beat;
        cut_beat <= 10'(bdc_pkg::FFT_SIZE / bdc_pkg::POINTS - 1);
        prof_valid <= 1'b1;
        for (int p = 0; p < bdc_pkg::POINTS; p++) begin
          prof_data[40*p +: 40] <= prof_ready ? point(p, peak_bin, second_bin, second_on, peak_level, floor_level, floor_scale) : 40'd0;
        end
      end else if (streaming) begin
        beat <= beat + 1'b1;
        if (beat == last_beat) begin
          streaming <= 1'b0;
        end
        prof_valid <= 1'b1;
        for (int p = 0; p < bdc_pkg::POINTS; p++) begin
          prof_data[40*p +: 40] <= stream_real ? point(bdc_pkg::POINTS * int'(beat) + p, peak_bin, second_bin, second_on, peak_level, floor_level, floor_scale) : 40'd0;
        end
      end

      // window offset in WINDOW bits 25:16
      if (win_load_q) begin
        registers[3][25:16] <= win_offset_q;
      end
      registers[2][15:8] <= go_count;

      // register access, read data three cycles after cfg_valid at the port
      read_pending <= cfg_valid_q && !cfg_write_q;
      sts_valid <= read_pending;
      if (cfg_valid_q) begin
        if (cycle - last_access < 4) begin
          $error("stand-in: register accesses %0d cycles apart", cycle - last_access);
          protocol_errors++;
        end
        last_access <= cycle;
        if (cfg_write_q && cfg_addr_q < 3'd2) begin
          registers[cfg_addr_q] <= 32'(cfg_wdata_q);
        end
        read_data <= cfg_addr_q < 3'd4 ? registers[cfg_addr_q] : 32'd0;
      end
      sts_rdata <= read_pending ? read_data : 32'd0;
    end
  end

endmodule
