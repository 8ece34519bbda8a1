// Pilot stream input with framing, search and buffer bookkeeping and beat routing.
module pcc_pilot_input
  import pcc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset_active,      // !rst_n from a register of its own

  // PILOT STREAM
  input  logic [BEAT_BITS-1:0]              s_axis_pilot_tdata,
  input  logic                              s_axis_pilot_tvalid,
  input  logic                              s_axis_pilot_tlast,
  output logic                              s_axis_pilot_tready,
  output logic                              tready_register,   // tready ahead of its reset gate

  // REGISTERS
  input  logic                              enable,
  input  logic [6:0]                        symbols,           // S - 1
  input  logic                              frame_error_clear,
  output logic                              frame_error,

  // SEQUENCER
  input  logic                              buffer_release,
  output logic                              search_start,
  output logic                              vector_done,
  output logic                              vector_buf,
  output logic                              vector_first,
  output logic                              vector_last,

  // SLICE PILOTS
  output logic [SLICES-1:0]                 pil_valid,
  output logic [SLICES-1:0]                 pil_buf,
  output logic [SLICES-1:0][1:0]            pil_beat,
  output logic [SLICES-1:0][BEAT_BITS-1:0]  pil_data
);

  localparam int ROW_SLICES = SLICES / 2;

  // PORT REGISTERS
  logic                 tready_q;
  logic                 accept;
  logic                 in_valid;
  logic                 in_last;
  logic [BEAT_BITS-1:0] in_data;

  // tready_q clears only at the edge that clears the deframer, so the reset also holds tready low
  // to keep that edge from taking a beat.
  assign s_axis_pilot_tready = tready_q && !reset_active;
  assign tready_register     = tready_q;
  assign accept              = s_axis_pilot_tvalid && s_axis_pilot_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= s_axis_pilot_tlast;
    in_data <= s_axis_pilot_tdata;
  end

  // DEFRAMER STATE
  logic [4:0] beat_count;
  logic       dropping;         // discarding up to the next tlast
  logic [1:0] buffers_used;
  logic       load_buf;
  logic       search_open;
  logic [7:0] vectors_left;
  logic       first_pending;

  // FRAMING
  logic vector_beat;
  logic last_position;
  logic new_vector;
  logic good_end;
  logic late_end;
  logic dropped;

  assign vector_beat   = in_valid && !dropping;
  assign last_position = beat_count == 5'(BEATS - 1);
  assign new_vector    = vector_beat && beat_count == '0;
  assign search_start  = new_vector && !search_open;
  assign good_end      = vector_beat && last_position && in_last;
  assign late_end      = vector_beat && last_position && !in_last;
  assign dropped       = vector_beat && (last_position != in_last);

  // SYMBOL COUNT
  // The register block stands in the south strip and the deframer in the north strip, so S is
  // registered here once more before it loads the vector count. A SYMBOLS write is refused once
  // enable is set, and a search starts at least two cycles after enable reaches tready, so the copy
  // always equals S at a search start. The enable is not registered: the order of an enable clear
  // against a first beat is specified to the cycle.
  logic [6:0] symbols_q;

  always_ff @(posedge clk) begin
    symbols_q <= symbols;
  end

  // BUFFER RELEASE
  // The sequencer in the spine sends the release a cycle early, and it is registered here, so the
  // deframer's tready path starts at a register beside it (the placed top read -98.6 ps on a path
  // through the buffer count, placed halfway to the spine).
  logic buffer_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_release_q <= 1'b0;
    end else begin
      buffer_release_q <= buffer_release;
    end
  end

  // NEXT STATE
  logic [4:0] beat_count_next;
  logic       dropping_next;
  logic [1:0] buffers_used_next;
  logic       search_open_next;
  logic       vector_start_next;
  logic       tready_next;

  always_comb begin
    beat_count_next = beat_count;
    if (vector_beat) begin
      beat_count_next = in_last ? '0 : beat_count + 1'b1;
    end

    dropping_next     = dropping ? !(in_valid && in_last) : late_end;
    buffers_used_next = buffers_used + 2'(new_vector) - 2'(dropped) - 2'(buffer_release_q);
    search_open_next  = search_start || (search_open && !(good_end && vectors_left == 8'd1));
    vector_start_next = !dropping_next && beat_count_next == '0;
  end

  // The deframer sees a beat one cycle after the port takes it, so a beat taken now with tlast
  // drops tready for one cycle and the port signals enter only the last mux. Beat 31 without tlast
  // needs no such cycle, since the deframer drops every beat after it up to the next tlast.
  always_comb begin
    if (accept) begin
      tready_next = !s_axis_pilot_tlast;
    end else begin
      tready_next = !vector_start_next
                    || (buffers_used_next != 2'd2 && (search_open_next || enable));
    end
  end

  // DEFRAMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q     <= 1'b0;
      beat_count   <= '0;
      dropping     <= 1'b0;
      buffers_used <= '0;
      load_buf     <= 1'b0;
      search_open  <= 1'b0;
      vector_done  <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      tready_q     <= tready_next;
      beat_count   <= beat_count_next;
      dropping     <= dropping_next;
      buffers_used <= buffers_used_next;
      search_open  <= search_open_next;
      vector_done  <= good_end;
      frame_error  <= dropped || (frame_error && !frame_error_clear);
      if (good_end) begin
        load_buf <= !load_buf;
      end
    end
  end

  // SEARCH
  always_ff @(posedge clk) begin
    if (search_start) begin
      vectors_left  <= 8'(symbols_q) + 8'd1;
      first_pending <= 1'b1;
    end else if (good_end) begin
      vectors_left  <= vectors_left - 8'd1;
      first_pending <= 1'b0;
    end
    vector_buf   <= load_buf;
    vector_first <= first_pending;
    vector_last  <= vectors_left == 8'd1;
  end

  // SLICE REGISTERS
  // Every slice has its own set, loaded only with its own beats, so each set can sit beside its
  // slice and synthesis cannot merge the copies. The lower row takes a second set in the spine.
  logic [SLICES-1:0]                      slice_beat;
  logic [SLICES-1:0]                      north_valid;
  logic [SLICES-1:0]                      north_buf;
  logic [SLICES-1:0][1:0]                 north_beat;
  logic [SLICES-1:0][BEAT_BITS-1:0]       north_data;
  logic [ROW_SLICES-1:0]                  spine_valid;
  logic [ROW_SLICES-1:0]                  spine_buf;
  logic [ROW_SLICES-1:0][1:0]             spine_beat;
  logic [ROW_SLICES-1:0][BEAT_BITS-1:0]   spine_data;

  logic [SLICES-1:0]                      slice_select;   // one-hot beat_count[4:2]

  assign slice_beat = vector_beat ? slice_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_select <= SLICES'(1);
      north_valid  <= '0;
      spine_valid  <= '0;
    end else begin
      slice_select <= SLICES'(1) << beat_count_next[4:2];
      north_valid  <= slice_beat;
      spine_valid  <= north_valid[SLICES-1:ROW_SLICES];
    end
  end

  // A set loads whenever the beat counter points at its slice, valid beat or not, so its wide enable
  // comes straight from a register. The slice takes the data only with pil_valid.
  for (genvar s = 0; s < SLICES; s++) begin : g_north
    always_ff @(posedge clk) begin
      if (slice_select[s]) begin
        north_buf[s]  <= load_buf;
        north_beat[s] <= beat_count[1:0];
        north_data[s] <= in_data;
      end
    end
  end

  for (genvar s = 0; s < ROW_SLICES; s++) begin : g_spine
    always_ff @(posedge clk) begin
      if (north_valid[s+ROW_SLICES]) begin
        spine_buf[s]  <= north_buf[s+ROW_SLICES];
        spine_beat[s] <= north_beat[s+ROW_SLICES];
        spine_data[s] <= north_data[s+ROW_SLICES];
      end
    end
  end

  assign pil_valid = {spine_valid, north_valid[ROW_SLICES-1:0]};
  assign pil_buf   = {spine_buf, north_buf[ROW_SLICES-1:0]};
  assign pil_beat  = {spine_beat, north_beat[ROW_SLICES-1:0]};
  assign pil_data  = {spine_data, north_data[ROW_SLICES-1:0]};

endmodule
