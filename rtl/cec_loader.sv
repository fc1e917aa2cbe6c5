// Mask stream loader
// The stream's inputs go straight into an input register, and the record parser
// works on that register one cycle later, with the load window delayed by the
// same cycle. ms_tready is the parser's readiness for the cycle after, decoded
// from its next state without the header's range check: a header whose start
// plus count passes 256 counts as a good one there, so the beat after it waits
// one cycle more while the window is closed. Every beat taken at the port is
// parsed in the next cycle. For the port's output budget, ms_tready is decoded
// from registers in a few gates: the header's other checks are registered with
// the beat, and the record's kind, its last entry and its last beat are kept as
// flags beside the fields they come from.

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

  logic        beat;
  logic [63:0] in_data;
  logic        in_last;
  logic        window_late;
  logic [1:0]  state_next;
  logic        in_payload_header;
  logic        fill_record;
  logic        single_entry;
  logic        payload_next;
  logic        fill_next;
  logic [3:0] header_kind;
  logic [7:0] header_start;
  logic [8:0] header_count;
  logic [9:0] header_end;
  logic       header_known;
  logic       header_bad;
  logic       last_beat;
  logic       entry_done;
  logic       payload_bad;

  // Register the stream's inputs and the window
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 1'b0;
      window_late <= 1'b1;
    end else begin
      beat <= ms_tvalid && ms_tready;
      window_late <= window;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ms_tdata;
    in_last <= ms_tlast;
  end

  // Register whether the beat, taken as a header, starts a payload: a known kind other than null, a count
  // other than zero and no ms_tlast (the range check of start + count is left to the parser)
  always_ff @(posedge clk) begin
    in_payload_header <= (ms_tdata[3:0] <= KIND_SCHEDULE) && (ms_tdata[3:0] != KIND_NULL) && (ms_tdata[24:16] != 9'd0) &&
                         !ms_tlast;
  end

  // Accept headers and discarded beats at once, payload only in the window
  // The next state's payload and fill terms are decoded from registers in a few
  // gates, for the port's output budget; only the header's range check is left out.
  assign payload_next = (state == HEADER && beat && in_payload_header) ||
                        (state == PAYLOAD && !(beat && (last_beat || in_last)));
  assign fill_next = (state == PAYLOAD && beat && fill_record && in_last && !single_entry) ||
                     (state == FILL && !(window_late && single_entry));
  assign ms_tready = !rst && !fill_next && (window || !payload_next);

  // Check the header
  assign header_kind = in_data[3:0];
  assign header_start = in_data[15:8];
  assign header_count = in_data[24:16];
  assign header_end = {2'b00, header_start} + {1'b0, header_count};
  assign header_known = header_kind <= KIND_SCHEDULE;

  // A null record is a lone header
  always_comb begin
    if (!header_known || header_count == 9'd0 || header_end > 10'd256) begin
      header_bad = 1'b1;
    end else if (header_kind == KIND_NULL) begin
      header_bad = !in_last;
    end else begin
      header_bad = in_last;
    end
  end

  // Find the end of an entry; the last payload beat is a flag (below)
  assign entry_done = kind != KIND_RECIPES || recipe_word == 2'd2;
  assign payload_bad = in_last != last_beat;

  // Parse records
  always_comb begin
    state_next = state;
    case (state)
      DISCARD: begin
        if (beat && in_last) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (beat) begin
          if (header_bad) begin
            state_next = in_last ? HEADER : DISCARD;
          end else if (header_kind != KIND_NULL) begin
            state_next = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (beat) begin
          if (payload_bad) begin
            state_next = in_last ? HEADER : DISCARD;
          end else if (fill_record && !single_entry) begin
            state_next = FILL;
          end else if (last_beat) begin
            state_next = HEADER;
          end
        end
      end
      default: begin
        if (window_late && single_entry) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
    end else begin
      state <= state_next;
    end
  end

  // Hold the record fields
  always_ff @(posedge clk) begin
    if (state == HEADER && beat) begin
      kind <= header_kind;
      fill_record <= header_kind == KIND_FILL;
      lanes <= in_data[7:4];
    end
  end

  // Step through the entries
  // last_beat says that the next payload beat is the record's last: a fill's one word, or the last word of the
  // last entry (the third word of a recipe).
  always_ff @(posedge clk) begin
    if (state == HEADER && beat) begin
      address <= header_start;
      entries_left <= header_count;
      single_entry <= header_count == 9'd1;
      recipe_word <= 2'd0;
      last_beat <= header_kind == KIND_FILL || (header_count == 9'd1 && header_kind != KIND_RECIPES);
    end else if ((state == PAYLOAD && beat && entry_done) || (state == FILL && window_late)) begin
      address <= address + 8'd1;
      entries_left <= entries_left - 9'd1;
      single_entry <= entries_left == 9'd2;
      recipe_word <= 2'd0;
      last_beat <= fill_record || (entries_left == 9'd2 && kind != KIND_RECIPES);
    end else if (state == PAYLOAD && beat) begin
      recipe_word <= recipe_word + 2'd1;
      last_beat <= single_entry && recipe_word == 2'd1;
    end
  end

  // Issue store writes
  // The beat with a misplaced ms_tlast is not written.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= (state == PAYLOAD && beat && !payload_bad) || (state == FILL && window_late);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PAYLOAD && beat) || (state == FILL && window_late)) begin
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
      wr_data <= in_data;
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

  // Check that the port's readiness is never wider than the parser's: no payload beat outside the window, no
  // beat during a fill
  ready_within_parser: assert property (@(posedge clk) disable iff (rst)
    !ms_tready || (state_next != FILL && (window || state_next != PAYLOAD)));

  // Check that the flags follow the fields they come from through a record
  single_entry_follows_count: assert property (@(posedge clk) disable iff (rst)
    (state == PAYLOAD || state == FILL) |-> single_entry == (entries_left == 9'd1));
  fill_record_follows_kind: assert property (@(posedge clk) disable iff (rst)
    (state == PAYLOAD || state == FILL) |-> fill_record == (kind == KIND_FILL));
  last_beat_follows_entries: assert property (@(posedge clk) disable iff (rst)
    state == PAYLOAD |-> last_beat == (kind == KIND_FILL || (single_entry && entry_done)));

endmodule
