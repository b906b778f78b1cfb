// Profile lockstep. A sync start from an enabled branch opens a new start,
// and the branches whose starts come within the time-out of it join it. At
// the end of that window the start takes one of four tags, and its branches
// become its members; a branch's next sync start takes it out of its start.
// Each start forms its own groups from its own members, so starts that are
// in progress together each give the results of their own profiles, and a
// false start costs only its own branches' profiles.
// Within a start we take the symbol index of its first ready enabled member
// to raise prof_ready's group and start the time-out; prof_go is raised when
// every enabled member of that start is ready with that index, or when the
// time-out runs out. One time-out runs at a time: while it runs, a start
// whose enabled members are all ready with one index goes at once. The group
// mask goes out with prof_go so that each slice can pick its weight, and the
// stream mask so that a branch that belongs to another start keeps its
// profile. The mask and the settings that the profile uses are held from
// prof_go until the next group, and a group whose index is not above the
// last group's of the same start is marked for discarding. A group that starts
// without every enabled branch is flagged to STATUS.
module bdc_lockstep (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [3:0]                                 prof_ready,
  input  logic [3:0][bdc_pkg::SYMBOL_BITS-1:0]       prof_symbol,
  input  logic [3:0]                                 det_valid,
  input  logic [3:0]                                 enable,
  input  logic [15:0]                                go_timeout,
  input  logic [7:0]                                 peak_threshold,
  input  logic [3:0]                                 signal_bits,
  input  logic                                       result_packets,
  output logic                                       prof_go,
  output logic                                       group_partial,
  output logic [3:0]                                 prof_group,
  output logic [3:0]                                 prof_stream,
  output logic [bdc_pkg::SYMBOL_BITS-1:0]            group_symbol,
  output logic                                       group_discard,
  output logic [7:0]                                 group_threshold,
  output logic [3:0]                                 group_signal_bits,
  output logic                                       group_packets
);

  import bdc_pkg::*;

  // The profile, its peak search and the threshold test finish within about
  // 90 cycles after the stream's last beat. We hold off the next group for
  // twice the stream's length so that the held group settings stay valid for
  // all of it.
  localparam int HOLD_BITS = $clog2(FFT_SIZE / POINTS) + 1;

  // The time-out, and with it the window of a new start, is at most 16,384
  // cycles, less than a ready profile is held (plan, Lockstep).
  localparam logic [15:0] TIMEOUT_LIMIT = 16'd16384;

  // Four branches can belong to at most four starts.
  localparam int STARTS = 4;

  logic                                   holding;
  logic [HOLD_BITS-1:0]                   hold;
  logic                                   waiting;
  logic [1:0]                             wait_id;
  logic [SYMBOL_BITS-1:0]                 wait_symbol;
  logic [15:0]                            timer;
  logic [15:0]                            timeout_used;
  logic [3:0]                             member;
  logic [3:0][1:0]                        tag;
  logic [3:0]                             joining;
  logic                                   window;
  logic [15:0]                            window_left;
  logic                                   opening;
  logic                                   closing;
  logic [3:0]                             closing_members;
  logic [STARTS-1:0]                      used;
  logic [1:0]                             new_id;
  logic [STARTS-1:0]                      last_valid;
  logic [STARTS-1:0][SYMBOL_BITS-1:0]     last_symbol;
  logic [3:0]                             ready_member;
  logic [STARTS-1:0][3:0]                 in_start;
  logic [STARTS-1:0][3:0]                 ready_start;
  logic [STARTS-1:0][SYMBOL_BITS-1:0]     first_symbol;
  logic [STARTS-1:0][3:0]                 start_group;
  logic [STARTS-1:0]                      start_all;
  logic [3:0]                             wait_group;
  logic                                   wait_all;
  logic                                   expired;
  logic                                   wait_go;
  logic                                   other_go;
  logic [1:0]                             other_id;
  logic                                   new_wait;
  logic [1:0]                             new_wait_id;
  logic [1:0]                             serve_id;
  logic [SYMBOL_BITS-1:0]                 candidate;
  logic [3:0]                             group;
  logic [3:0]                             stream;
  logic                                   go;
  logic                                   repeat_group;
  logic                                   wait_start;
  logic                                   window_clk;
  logic                                   tag_clk;
  logic                                   timer_load;
  logic                                   timer_clk;
  logic                                   hold_load;
  logic                                   hold_clk;
  logic                                   group_clk;

  // Start membership. A sync start takes its branch out of its start at
  // once; at the window's end the new start takes the lowest tag that no
  // remaining member holds, and since its opener has left every other start,
  // at most three are taken.
  assign opening = (det_valid & enable) != '0 && !window;
  assign closing = window && window_left <= 16'd1;
  assign closing_members = joining | det_valid;

  always_comb begin
    for (int s = 0; s < STARTS; s++) begin
      used[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (member[b] && !det_valid[b] && tag[b] == 2'(s)) begin
          used[s] = 1'b1;
        end
      end
    end
    new_id = '0;
    for (int s = STARTS - 1; s >= 0; s--) begin
      if (!used[s]) begin
        new_id = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
    end else if (closing) begin
      member <= (member & ~det_valid) | closing_members;
    end else begin
      member <= member & ~det_valid;
    end
  end

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(closing || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (closing_members[b]) begin
          tag[b] <= new_id;
        end
      end
    end
  end

  clock_gate u_window_gate (
    .clk(clk),
    .enable(opening || window || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // the window of a new start lasts the time-out taken at its opening
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      window_left <= '0;
      joining <= '0;
    end else if (opening) begin
      window <= 1'b1;
      window_left <= timeout_used;
      joining <= det_valid;
    end else if (closing) begin
      window <= 1'b0;
      joining <= '0;
    end else begin
      window_left <= window_left - 1'b1;
      joining <= joining | det_valid;
    end
  end

  // group forming, start by start
  always_comb begin
    ready_member = prof_ready & enable & member;
    for (int s = 0; s < STARTS; s++) begin
      for (int b = 0; b < 4; b++) begin
        in_start[s][b] = member[b] && tag[b] == 2'(s);
      end
      ready_start[s] = ready_member & in_start[s];
      first_symbol[s] = '0;
      for (int b = 3; b >= 0; b--) begin
        if (ready_start[s][b]) begin
          first_symbol[s] = prof_symbol[b];
        end
      end
      for (int b = 0; b < 4; b++) begin
        start_group[s][b] = ready_start[s][b] && prof_symbol[b] == first_symbol[s];
      end
      start_all[s] = start_group[s] != '0 && start_group[s] == (in_start[s] & enable);
    end

    // the start whose time-out runs
    for (int b = 0; b < 4; b++) begin
      wait_group[b] = ready_member[b] && tag[b] == wait_id && prof_symbol[b] == wait_symbol;
    end
    wait_all = wait_group != '0 && wait_group == (in_start[wait_id] & enable);
    expired = waiting && timer <= 16'd1;
    wait_go = waiting && wait_group != '0 && (wait_all || expired);

    // another start whose enabled members are all ready with one index
    other_go = 1'b0;
    other_id = '0;
    new_wait = 1'b0;
    new_wait_id = '0;
    for (int s = STARTS - 1; s >= 0; s--) begin
      if (start_all[s] && !(waiting && wait_id == 2'(s))) begin
        other_go = 1'b1;
        other_id = 2'(s);
      end
      if (ready_start[s] != '0 && !start_all[s]) begin
        new_wait = 1'b1;
        new_wait_id = 2'(s);
      end
    end

    serve_id = wait_go ? wait_id : other_id;
    candidate = wait_go ? wait_symbol : first_symbol[other_id];
    group = wait_go ? wait_group : start_group[other_id];
    go = !holding && (wait_go || other_go);
    repeat_group = last_valid[serve_id] && candidate <= last_symbol[serve_id];
    wait_start = !holding && !waiting && !go && new_wait;

    // Only the group's branches and the branches that no other start holds
    // stream on this prof_go.
    for (int b = 0; b < 4; b++) begin
      stream[b] = group[b] || !(member[b] && enable[b] && tag[b] != serve_id);
    end

    timer_load = wait_start || (waiting && !expired);
    hold_load = go || holding;
  end

  // group start without some enabled branch, for STATUS bit 9
  assign group_partial = go && group != enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      waiting <= 1'b0;
      wait_id <= '0;
      wait_symbol <= '0;
      last_valid <= '0;
      prof_go <= 1'b0;
    end else begin
      prof_go <= go;

      if (go) begin
        holding <= 1'b1;
      end else if (holding && hold == '1) begin
        holding <= 1'b0;
      end

      if (wait_start) begin
        waiting <= 1'b1;
        wait_id <= new_wait_id;
        wait_symbol <= first_symbol[new_wait_id];
      end else if (waiting && (wait_group == '0 || (go && wait_go))) begin
        waiting <= 1'b0;
      end

      // A new start's tag is free, so its first group is never taken for a
      // repeat.
      if (go) begin
        last_valid[serve_id] <= 1'b1;
      end
      if (closing) begin
        last_valid[new_id] <= 1'b0;
      end
    end
  end

  // time-out from the first ready member of the waiting start
  assign timeout_used = go_timeout > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : go_timeout;
  clock_gate u_timer_gate (
    .clk(clk),
    .enable(timer_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      timer <= wait_start ? timeout_used : timer - 1'b1;
    end
  end

  // hold-off after a group start
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= go ? '0 : hold + 1'b1;
    end
  end

  // group start: the masks and the settings that the profile uses
  clock_gate u_group_gate (
    .clk(clk),
    .enable(go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_group <= '0;
      prof_stream <= '0;
      group_symbol <= '0;
      group_discard <= 1'b0;
      group_threshold <= '0;
      group_signal_bits <= '0;
      group_packets <= 1'b0;
      last_symbol <= '0;
    end else begin
      prof_group <= group;
      prof_stream <= stream;
      group_symbol <= candidate;
      group_discard <= repeat_group;
      group_threshold <= peak_threshold;
      group_signal_bits <= signal_bits;
      group_packets <= result_packets;
      if (!repeat_group) begin
        last_symbol[serve_id] <= candidate;
      end
    end
  end

endmodule
