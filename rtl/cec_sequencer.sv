// Group sequencer

module cec_sequencer #(
  parameter int COLS = 640,
  // Cycles from lane_go to the last fill write
  parameter int LANE_LATENCY = 12,
  localparam int WORDS = COLS / 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        tg_sof,
  input  logic        tg_grp,
  // Schedule read port
  output logic        sch_read,
  output logic [7:0]  sch_addr,
  // Bits 63:42 of a schedule entry are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // Load window
  output logic        window,
  // Lanes
  output logic [31:0] lane_base,
  output logic        lane_restart,
  output logic        lane_start,
  input  logic [3:0]  lane_ready,
  output logic        lane_go,
  input  logic [3:0]  lane_link_error,
  // Group sent, with its tag fields held until the next swap
  output logic        swap,
  output logic [9:0]  swap_group,
  output logic [7:0]  tag_subframe,
  output logic [1:0]  tag_user,
  output logic [3:0]  tag_link_error,
  // Status and events
  output logic        running,
  output logic        waiting,
  output logic [9:0]  next_group,
  output logic [7:0]  subframe,
  output logic [7:0]  entry,
  output logic        underrun,
  output logic        sync_error
);

  localparam logic [9:0] LAST_GROUP = 10'd767;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] WALK = 2'd2;
  localparam logic [1:0] COUNT = 2'd3;
  localparam logic [5:0] READS_DONE = 6'(WORDS);
  localparam logic [5:0] FILL_DONE = 6'(LANE_LATENCY);

  // Strobes and alignment
  logic        sof_sample;
  logic        grp_sample;
  logic        active;
  logic        aligned;
  logic        started;
  logic        decoded;
  logic        enable_rise;
  logic        strobe;
  logic        group_zero;
  logic        take_first;
  logic        take_other;
  logic        take;
  logic        send;
  logic        sync_restart;
  logic        sync_hold;
  logic [9:0]  group_after;
  logic [7:0]  subframe_next;

  // Schedule entries
  logic [31:0] entry_base;
  logic [7:0]  entry_following;
  logic [1:0]  entry_user;
  logic [31:0] prefetch_base;
  logic [7:0]  prefetch_following;
  logic [1:0]  prefetch_user;
  logic [7:0]  prefetch_entry;
  logic        read_pending;
  logic [7:0]  read_address;
  logic        read_capture;
  logic        read_idle;
  logic        entry_read;
  logic        prefetch_read;
  logic        entry_late;
  logic        first_late;
  logic        entry_from_read;

  // Decode
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [9:0]  decode_group;
  logic        decode_current;
  logic [5:0]  count;
  logic [1:0]  close_age;
  logic        window_next;
  logic        ready_seen;
  logic        keep;
  logic        start_allowed;
  logic        start;
  logic [9:0]  start_group;
  logic        complete;

  // Register the strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      sof_sample <= 1'b0;
      grp_sample <= 1'b0;
    end else begin
      sof_sample <= tg_sof;
      grp_sample <= tg_grp;
    end
  end

  // Follow the enable
  assign enable_rise = enable && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= enable;
    end
  end

  // Decide the strobe
  assign strobe = grp_sample && active;
  assign group_zero = next_group == 10'd0;
  assign take_first = strobe && sof_sample && group_zero;
  assign take_other = strobe && aligned && !sof_sample && !group_zero;
  assign take = take_first || take_other;
  assign send = take && decoded;
  assign sync_restart = strobe && aligned && sof_sample && !group_zero;
  assign sync_hold = strobe && aligned && !sof_sample && group_zero;
  assign group_after = (next_group == LAST_GROUP) ? 10'd0 : next_group + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || !enable || sync_restart || sync_hold) begin
      aligned <= 1'b0;
    end else if (take_first) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise || sync_restart) begin
      next_group <= 10'd0;
    end else if (take) begin
      next_group <= group_after;
    end
  end

  // Number the subframes from the first tg_sof after enable
  assign subframe_next = (take_first && started) ? subframe + 8'd1 : subframe;

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      started <= 1'b0;
      subframe <= 8'd0;
    end else begin
      started <= started || take_first;
      subframe <= subframe_next;
    end
  end

  // Report underruns and sync errors
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      underrun <= take && !decoded;
      sync_error <= sync_restart || sync_hold;
    end
  end

  assign running = active && aligned;
  assign waiting = active && !aligned;

  // Swap and hold the tag fields
  always_ff @(posedge clk) begin
    if (rst) begin
      swap <= 1'b0;
    end else begin
      swap <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      swap_group <= next_group;
      tag_subframe <= subframe_next;
      tag_user <= take_first ? prefetch_user : entry_user;
      tag_link_error <= lane_link_error;
    end
  end

  // Enter the prefetched entry at tg_sof
  // A tg_sof can come before the read of entry 0 at enable has returned. The entry is
  // then taken from the read data when it arrives; until then the entry register keeps
  // entry 0 from the enable, not the prefetch of an earlier enable.
  assign entry_from_read = read_capture && (entry_late || take_first);
  assign first_late = take_first && (read_pending || sch_read);

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      entry_late <= 1'b0;
    end else if (first_late) begin
      entry_late <= 1'b1;
    end else if (read_capture) begin
      entry_late <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise) begin
      entry <= 8'd0;
    end else if (entry_from_read) begin
      entry <= sch_addr;
    end else if (take_first && !first_late) begin
      entry <= prefetch_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_from_read) begin
      entry_base <= sch_data[31:0];
      entry_following <= sch_data[39:32];
      entry_user <= sch_data[41:40];
    end else if (take_first) begin
      entry_base <= prefetch_base;
      entry_following <= prefetch_following;
      entry_user <= prefetch_user;
    end
  end

  // Read entry 0 at enable and the following entry after a sync error
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      read_pending <= 1'b0;
    end else if (enable_rise || sync_restart) begin
      read_pending <= 1'b1;
    end else if (sch_read) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_rise) begin
      read_address <= 8'd0;
    end else if (sync_restart) begin
      read_address <= entry_following;
    end
  end

  // Issue schedule reads; the prefetch goes with the start of group 1
  // Reads are never back to back, so sch_addr still names the entry when its data arrives.
  assign read_idle = !sch_read && !read_capture;
  assign entry_read = state == WAIT && read_pending && close_age == 2'd3 && read_idle;
  assign prefetch_read = start && start_group == 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_read <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      sch_read <= entry_read || prefetch_read;
      read_capture <= sch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read) begin
      sch_addr <= read_address;
    end else if (prefetch_read) begin
      sch_addr <= entry_following;
    end
  end

  // Capture the entry
  always_ff @(posedge clk) begin
    if (read_capture) begin
      prefetch_base <= sch_data[31:0];
      prefetch_following <= sch_data[39:32];
      prefetch_user <= sch_data[41:40];
      prefetch_entry <= sch_addr;
    end
  end

  // Decide whether the decode in flight is still the one to send
  assign keep = decode_current && decode_group == next_group && active && enable && !take && !sync_restart;
  assign ready_seen = state == WALK && !lane_start && lane_ready == 4'hF;
  assign complete = state == COUNT && count == FILL_DONE;

  // Start a decode three cycles after the window closed, once no read is pending
  // A decode that is no longer wanted is cut short after its link walk, so the lanes
  // can walk on to the next group at once.
  assign start_allowed = active && enable && !decoded && !sync_restart && close_age == 2'd3 && !read_pending &&
                         read_idle;
  assign start = start_allowed && (state == WAIT || (ready_seen && !keep));
  assign start_group = (group_zero || !decode_current) ? 10'd0 :
                       (decode_group == LAST_GROUP) ? 10'd0 : decode_group + 10'd1;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (active && enable && !decoded) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!enable) begin
          state_next = IDLE;
        end else if (start) begin
          state_next = WALK;
        end
      end
      WALK: begin
        if (ready_seen && !start) begin
          if (keep) begin
            state_next = COUNT;
          end else if (enable) begin
            state_next = WAIT;
          end else begin
            state_next = IDLE;
          end
        end
      end
      default: begin
        if (complete) begin
          state_next = (keep || !enable) ? IDLE : WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enable_rise || sync_restart) begin
      decode_current <= 1'b0;
    end else if (start) begin
      decode_current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      decode_group <= start_group;
    end
  end

  // Mark the pending group decoded after its last fill write
  always_ff @(posedge clk) begin
    if (rst || !enable || take || sync_restart) begin
      decoded <= 1'b0;
    end else if (complete && keep) begin
      decoded <= 1'b1;
    end
  end

  // Count from lane_go to the last fill write
  always_ff @(posedge clk) begin
    if (state != COUNT) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  // Drive the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start <= 1'b0;
      lane_restart <= 1'b0;
      lane_go <= 1'b0;
    end else begin
      lane_start <= start;
      lane_restart <= start && start_group == 10'd0;
      lane_go <= ready_seen && keep;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_base <= (start_group == 10'd0) ? prefetch_base : entry_base;
    end
  end

  // Open the window while no lane reads, closing it on a strobe that needs a decode
  always_comb begin
    if (take || sync_restart || enable_rise) begin
      window_next = 1'b0;
    end else if (state_next == IDLE) begin
      window_next = 1'b1;
    end else if (state_next == COUNT) begin
      window_next = keep && count >= READS_DONE - 6'd1 && state == COUNT;
    end else begin
      window_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 1'b1;
      close_age <= 2'd0;
    end else begin
      window <= window_next;
      if (window_next) begin
        close_age <= 2'd0;
      end else if (close_age != 2'd3) begin
        close_age <= close_age + 2'd1;
      end
    end
  end

endmodule
