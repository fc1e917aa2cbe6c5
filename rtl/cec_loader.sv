// Mask stream loader

module cec_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] ms_tdata,
  input  logic        ms_tvalid,
  input  logic        ms_tlast,
  output logic        ms_tready,
  input  logic        window,
  output logic        wr_valid,
  output logic [1:0]  wr_target,
  output logic [1:0]  wr_bank,
  output logic [3:0]  wr_lanes,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        rec_error
);

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] FILL = 2'd3;

  localparam logic [3:0] KIND_NULL = 4'd0;
  localparam logic [3:0] KIND_FILL = 4'd2;
  localparam logic [3:0] KIND_RECIPES = 4'd3;
  localparam logic [3:0] KIND_SCHEDULE = 4'd4;

  localparam logic [1:0] TARGET_DICTIONARY = 2'd0;
  localparam logic [1:0] TARGET_RECIPE = 2'd1;
  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

  logic [1:0] state;
  logic [3:0] kind;
  logic [3:0] lanes;
  logic [7:0] address;
  logic [8:0] entries_left;
  logic [1:0] recipe_word;

  logic       beat;
  logic [3:0] header_kind;
  logic [7:0] header_start;
  logic [8:0] header_count;
  logic [9:0] header_end;
  logic       header_known;
  logic       header_bad;
  logic       last_beat;
  logic       entry_done;
  logic       payload_bad;

  // Accept headers and discarded beats at once, payload only in the window
  assign ms_tready = !rst && (state == DISCARD || state == HEADER || (state == PAYLOAD && window));
  assign beat = ms_tvalid && ms_tready;

  // Check the header
  assign header_kind = ms_tdata[3:0];
  assign header_start = ms_tdata[15:8];
  assign header_count = ms_tdata[24:16];
  assign header_end = {2'b00, header_start} + {1'b0, header_count};
  assign header_known = header_kind <= KIND_SCHEDULE;

  // A null record is a lone header
  always_comb begin
    if (!header_known || header_count == 9'd0 || header_end > 10'd256) begin
      header_bad = 1'b1;
    end else if (header_kind == KIND_NULL) begin
      header_bad = !ms_tlast;
    end else begin
      header_bad = ms_tlast;
    end
  end

  // Find the last payload beat
  assign entry_done = kind != KIND_RECIPES || recipe_word == 2'd2;
  assign last_beat = kind == KIND_FILL || (entries_left == 9'd1 && entry_done);
  assign payload_bad = ms_tlast != last_beat;

  // Parse records
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (beat && ms_tlast) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (beat) begin
            if (header_bad) begin
              state <= ms_tlast ? HEADER : DISCARD;
            end else if (header_kind != KIND_NULL) begin
              state <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (beat) begin
            if (payload_bad) begin
              state <= ms_tlast ? HEADER : DISCARD;
            end else if (kind == KIND_FILL && entries_left != 9'd1) begin
              state <= FILL;
            end else if (last_beat) begin
              state <= HEADER;
            end
          end
        end
        default: begin
          if (window && entries_left == 9'd1) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Hold the record fields
  always_ff @(posedge clk) begin
    if (state == HEADER && beat) begin
      kind <= header_kind;
      lanes <= ms_tdata[7:4];
    end
  end

  // Step through the entries
  always_ff @(posedge clk) begin
    if (state == HEADER && beat) begin
      address <= header_start;
      entries_left <= header_count;
      recipe_word <= 2'd0;
    end else if ((state == PAYLOAD && beat && entry_done) || (state == FILL && window)) begin
      address <= address + 8'd1;
      entries_left <= entries_left - 9'd1;
      recipe_word <= 2'd0;
    end else if (state == PAYLOAD && beat) begin
      recipe_word <= recipe_word + 2'd1;
    end
  end

  // Issue store writes
  // The beat with a misplaced ms_tlast is not written.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= (state == PAYLOAD && beat && !payload_bad) || (state == FILL && window);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PAYLOAD && beat) || (state == FILL && window)) begin
      wr_addr <= address;
      wr_bank <= recipe_word;
      wr_lanes <= lanes;
      case (kind)
        KIND_RECIPES: wr_target <= TARGET_RECIPE;
        KIND_SCHEDULE: wr_target <= TARGET_SCHEDULE;
        default: wr_target <= TARGET_DICTIONARY;
      endcase
    end
  end

  // Keep the fill word through the fill writes
  always_ff @(posedge clk) begin
    if (state == PAYLOAD && beat) begin
      wr_data <= ms_tdata;
    end
  end

  // Report malformed records
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_error <= 1'b0;
    end else begin
      rec_error <= beat && ((state == HEADER && header_bad) || (state == PAYLOAD && payload_bad));
    end
  end

endmodule
