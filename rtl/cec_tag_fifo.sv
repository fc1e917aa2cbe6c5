// Tag FIFO, core to readout

module cec_tag_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  // Opens the word clock gates in scan shift
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic [4:0]  level,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic [63:0] tag_data,
  output logic        tag_valid,
  input  logic        tag_ready
);

  logic [63:0] words [16];

  logic [4:0]  write_count;
  logic [4:0]  write_count_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_synced;
  logic        write_full;
  logic        write_take;
  logic        write_request;
  logic        write_ack;
  logic        write_hold;
  logic        write_release;
  logic        write_clear;
  logic [4:0]  consumed_synced;

  logic [4:0]  fetch_count;
  logic [4:0]  fetch_count_next;
  logic [4:0]  fetch_gray;
  logic [4:0]  read_count;
  logic [4:0]  read_count_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_synced;
  logic        read_empty;
  logic        read_load;
  logic        read_handshake;
  logic        read_owned;
  logic        read_request;
  logic        read_ack;
  logic        read_hold;
  logic        read_release;
  logic        read_clear;

  logic        write_request_synced;
  logic        write_ack_synced;
  logic        read_request_synced;
  logic        read_ack_synced;

  // Pass the pointers and the reset handshake across
  cec_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_gray),
    .q(write_gray_synced)
  );

  cec_sync u_write_request_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_request),
    .q(write_request_synced)
  );

  cec_sync u_write_ack_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_ack),
    .q(write_ack_synced)
  );

  cec_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  cec_sync u_read_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(read_request),
    .q(read_request_synced)
  );

  cec_sync u_read_ack_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(read_ack),
    .q(read_ack_synced)
  );

  // Reset handshake, write side
  // A reset of either side holds both sides. A side clears its pointer only while the other
  // is held, and leaves the hold only after its own request and the other's acknowledgement
  // have returned to 0, so neither side sees the other's pointer jump.

  // Request the read side into reset
  always_ff @(posedge core_clk) begin
    if (write_request) begin
      write_request <= core_rst || !read_ack_synced;
    end else begin
      write_request <= core_rst && !read_ack_synced;
    end
  end

  // Acknowledge a request, and keep the acknowledgement until the requester's pointer is seen at 0
  always_ff @(posedge core_clk) begin
    write_ack <= write_hold && (read_request_synced || (write_ack && read_gray_synced != 5'd0));
  end

  // Hold the write side
  assign write_release = !write_request && !read_ack_synced && !write_ack;

  always_ff @(posedge core_clk) begin
    write_hold <= core_rst || read_request_synced || (write_hold && !write_release);
  end

  // Clear the pointer while the read side is held
  assign write_clear = write_hold && ((write_request && read_ack_synced) || read_request_synced);

  // Check for space
  assign write_full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_ready = !write_hold && !write_full;
  assign write_take = write && write_ready;

  // Store the word
  // Each word loads once in sixteen writes, a few times per group at most, so
  // each has its own clock gate, open in the cycle that writes it.
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        word_clk;
    logic [63:0] stored;

    cec_icg u_icg (
      .clk(core_clk),
      .enable(write_take && write_count[3:0] == 4'(word)),
      .test_enable(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_data;
    end

    assign words[word] = stored;
  end

  // Advance the write pointer
  assign write_count_next = write_count + 5'd1;

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_count <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_take) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Count the entries held, the one on the port included
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      consumed_synced[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || write_hold) begin
      level <= 5'd0;
    end else begin
      level <= write_count - consumed_synced;
    end
  end

  // Reset handshake, read side
  always_ff @(posedge rd_clk) begin
    if (read_request) begin
      read_request <= rd_rst || !write_ack_synced;
    end else begin
      read_request <= rd_rst && !write_ack_synced;
    end
  end

  always_ff @(posedge rd_clk) begin
    read_ack <= read_hold && (write_request_synced || (read_ack && write_gray_synced != 5'd0));
  end

  assign read_release = !read_request && !write_ack_synced && !read_ack;

  always_ff @(posedge rd_clk) begin
    read_hold <= rd_rst || write_request_synced || (read_hold && !read_release);
  end

  assign read_clear = read_hold && ((read_request && write_ack_synced) || write_request_synced);

  // Load the output register under the synchronized write pointer
  assign read_empty = fetch_gray == write_gray_synced;
  assign read_handshake = tag_valid && tag_ready;
  assign read_load = !read_hold && !read_empty && (!tag_valid || tag_ready);

  always_ff @(posedge rd_clk) begin
    if (read_load) begin
      tag_data <= words[fetch_count[3:0]];
    end
  end

  // Keep a tag on the port until its handshake, whatever the pointers do
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      tag_valid <= 1'b0;
    end else if (read_load) begin
      tag_valid <= 1'b1;
    end else if (read_handshake) begin
      tag_valid <= 1'b0;
    end
  end

  // Advance the fetch pointer
  assign fetch_count_next = fetch_count + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      fetch_count <= 5'd0;
      fetch_gray <= 5'd0;
    end else if (read_load) begin
      fetch_count <= fetch_count_next;
      fetch_gray <= fetch_count_next ^ (fetch_count_next >> 1);
    end
  end

  // Free an entry when its tag leaves the port
  // A tag loaded before a clear no longer holds an entry, so its handshake frees none.
  always_ff @(posedge rd_clk) begin
    if (rd_rst || read_clear) begin
      read_owned <= 1'b0;
    end else if (read_load) begin
      read_owned <= 1'b1;
    end else if (read_handshake) begin
      read_owned <= 1'b0;
    end
  end

  assign read_count_next = read_count + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      read_count <= 5'd0;
      read_gray <= 5'd0;
    end else if (read_handshake && read_owned) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
