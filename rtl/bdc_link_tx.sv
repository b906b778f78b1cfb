// Control link sender. Packets go out whole, one at a time, chosen in the
// order error, read response, result. A read response fetches each data word
// only once the output register is empty, so the word can be loaded straight
// from a register or from a branch's read data when it returns.
module bdc_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         ctl_out_valid,
  input  logic         ctl_out_ready,
  output logic         ctl_out_first,
  output logic         ctl_out_last,
  output logic [31:0]  ctl_out_data,
  input  logic         close_error,
  input  logic [3:0]   close_tag,
  input  logic         word_error,
  input  logic [2:0]   word_code,
  input  logic [3:0]   word_tag,
  input  logic         read_valid,
  input  logic [3:0]   read_tag,
  input  logic [7:0]   read_count,
  input  logic [15:0]  read_addr,
  input  logic         result_valid,
  input  logic [25:0]  result_fields,
  output logic         result_overwrite,
  output logic         fetch_valid,
  output logic [15:0]  fetch_addr,
  input  logic         fetch_ready,
  input  logic         fetch_done,
  input  logic [31:0]  fetch_data,
  output logic         busy
);

  localparam logic [3:0] TYPE_RESPONSE = 4'd9;
  localparam logic [3:0] TYPE_RESULT = 4'd10;
  localparam logic [3:0] TYPE_ERROR = 4'd14;
  localparam logic [2:0] CODE_SHORT = 3'd1;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_CODE,
    RESULT_WORD,
    READ_FETCH,
    READ_WAIT
  } state_t;

  state_t        state;
  logic [1:0]    error_pending;
  logic [1:0][2:0] error_code;
  logic [1:0][3:0] error_tag;
  logic          read_pending;
  logic [3:0]    job_tag;
  logic [7:0]    job_count;
  logic [15:0]   job_addr;
  logic          result_pending;
  logic [25:0]   result_held;
  logic [25:0]   result_sending;
  logic          reply;
  logic          out_free;
  logic          out_move;
  logic          start_error;
  logic          start_read;
  logic          start_result;
  logic          load_data;
  logic          job_load;
  logic          job_clk;
  logic          held_clk;
  logic          sending_clk;

  assign out_move = ctl_out_valid && ctl_out_ready;
  assign out_free = !ctl_out_valid || ctl_out_ready;
  assign busy = error_pending[0] || read_pending || reply;

  // packet choice
  always_comb begin
    start_error = state == IDLE && out_free && error_pending[0];
    start_read = state == IDLE && out_free && !error_pending[0] && read_pending;
    start_result = state == IDLE && out_free && !error_pending[0] && !read_pending && result_pending;
    fetch_valid = (state == READ_FETCH) && !ctl_out_valid && fetch_ready;
    fetch_addr = job_addr;
    load_data = (state == READ_FETCH || state == READ_WAIT) && fetch_done;
  end

  assign result_overwrite = result_valid && result_pending && !start_result;

  // error queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= '0;
      error_code <= '0;
      error_tag <= '0;
    end else begin
      if (close_error) begin
        error_pending <= {word_error, 1'b1};
        error_code <= {word_code, CODE_SHORT};
        error_tag <= {word_tag, close_tag};
      end else if (word_error) begin
        error_pending <= 2'b01;
        error_code[0] <= word_code;
        error_tag[0] <= word_tag;
      end else if (state == ERROR_CODE && out_free) begin
        error_pending <= {1'b0, error_pending[1]};
        error_code[0] <= error_code[1];
        error_tag[0] <= error_tag[1];
      end
    end
  end

  // read job and result slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      if (read_valid) begin
        read_pending <= 1'b1;
      end else if (start_read && job_count == 8'd0) begin
        read_pending <= 1'b0;
      end else if (load_data && job_count == 8'd1) begin
        read_pending <= 1'b0;
      end

      if (result_valid) begin
        result_pending <= 1'b1;
      end else if (start_result) begin
        result_pending <= 1'b0;
      end
    end
  end

  // read job
  assign job_load = read_valid || load_data;

  clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_tag <= '0;
      job_count <= '0;
      job_addr <= '0;
    end else if (read_valid) begin
      job_tag <= read_tag;
      job_count <= read_count;
      job_addr <= read_addr;
    end else begin
      job_count <= job_count - 1'b1;
      job_addr <= job_addr + 1'b1;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(result_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_held <= '0;
    end else begin
      result_held <= result_fields;
    end
  end

  clock_gate u_sending_gate (
    .clk(clk),
    .enable(start_result || !rst_n),
    .test_enable(scan_en),
    .gated_clk(sending_clk)
  );

  always_ff @(posedge sending_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sending <= '0;
    end else begin
      result_sending <= result_held;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ctl_out_valid <= 1'b0;
      ctl_out_first <= 1'b0;
      ctl_out_last <= 1'b0;
      ctl_out_data <= '0;
      reply <= 1'b0;
    end else begin
      if (out_move) begin
        ctl_out_valid <= 1'b0;
        if (ctl_out_last) begin
          reply <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (start_error) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b1;
            ctl_out_last <= 1'b0;
            ctl_out_data <= {TYPE_ERROR, error_tag[0], 8'd1, 16'd0};
            reply <= 1'b1;
            state <= ERROR_CODE;
          end else if (start_read) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b1;
            ctl_out_last <= job_count == 8'd0;
            ctl_out_data <= {TYPE_RESPONSE, job_tag, job_count, job_addr};
            reply <= 1'b1;
            if (job_count != 8'd0) begin
              state <= READ_FETCH;
            end
          end else if (start_result) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b1;
            ctl_out_last <= 1'b0;
            ctl_out_data <= {TYPE_RESULT, 4'd0, 8'd1, 16'd0};
            state <= RESULT_WORD;
          end
        end
        ERROR_CODE: begin
          if (out_free) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b0;
            ctl_out_last <= 1'b1;
            ctl_out_data <= {29'd0, error_code[0]};
            state <= IDLE;
          end
        end
        RESULT_WORD: begin
          if (out_free) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b0;
            ctl_out_last <= 1'b1;
            ctl_out_data <= {5'd0, result_sending[25:15], 1'b0, result_sending[14:0]};
            state <= IDLE;
          end
        end
        READ_FETCH, READ_WAIT: begin
          if (load_data) begin
            ctl_out_valid <= 1'b1;
            ctl_out_first <= 1'b0;
            ctl_out_last <= job_count == 8'd1;
            ctl_out_data <= fetch_data;
            state <= job_count == 8'd1 ? IDLE : READ_FETCH;
          end else if (fetch_valid) begin
            state <= READ_WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
