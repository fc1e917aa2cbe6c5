// Row tagger

module cec_tagger (
  input  logic        clk,
  input  logic        rst,
  // Group sent; the sequencer holds its fields until the next swap
  input  logic        swap,
  input  logic [9:0]  swap_group,
  input  logic [7:0]  tag_subframe,
  input  logic [1:0]  tag_user,
  input  logic [3:0]  tag_link_error,
  // Tag FIFO write side
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  input  logic        fifo_ready,
  output logic [39:0] time_count,
  output logic        tag_drop,
  output logic        group_drop,
  output logic        link_error
);

  logic [39:0] swap_time;
  logic [1:0]  lane;
  logic        busy;
  logic        first;
  logic        drop;
  logic        drop_seen;

  // Count core cycles since the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      time_count <= 40'd0;
    end else begin
      time_count <= time_count + 40'd1;
    end
  end

  // Capture the time of the swap
  always_ff @(posedge clk) begin
    if (swap) begin
      swap_time <= time_count;
    end
  end

  // Write lanes 0 to 3 on consecutive cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      lane <= 2'd0;
    end else if (swap) begin
      busy <= 1'b1;
      lane <= 2'd0;
    end else if (busy) begin
      busy <= lane != 2'd3;
      lane <= lane + 2'd1;
    end
  end

  // Build the tag word
  assign first = swap_group == 10'd0;
  assign fifo_write = busy;
  assign fifo_data = {first, tag_link_error[lane], tag_user, tag_subframe, swap_group, lane, swap_time};

  // Mark the group once one of its tags is dropped
  // The swap that starts the next group clears the mark, also when it comes in
  // the cycle of the last tag, so that tag still counts for its own group.
  assign drop = busy && !fifo_ready;

  always_ff @(posedge clk) begin
    if (rst || swap) begin
      drop_seen <= 1'b0;
    end else if (drop) begin
      drop_seen <= 1'b1;
    end
  end

  // Report drops, groups with drops and rows sent as zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_drop <= 1'b0;
      group_drop <= 1'b0;
      link_error <= 1'b0;
    end else begin
      tag_drop <= drop;
      group_drop <= drop && !drop_seen;
      link_error <= busy && tag_link_error[lane];
    end
  end

endmodule
