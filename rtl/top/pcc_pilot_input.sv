// Pilot stream input with framing, search and buffer bookkeeping and beat routing.
module pcc_pilot_input
  import pcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // PILOT STREAM
  input  logic [BEAT_BITS-1:0]      s_axis_pilot_tdata,
  input  logic                      s_axis_pilot_tvalid,
  input  logic                      s_axis_pilot_tlast,
  output logic                      s_axis_pilot_tready,

  // REGISTERS
  input  logic                      enable,
  input  logic [6:0]                symbols,        // S - 1
  input  logic                      frame_error_clear,
  output logic                      frame_error,

  // SEQUENCER
  input  logic                      buffer_release,
  output logic                      search_start,
  output logic                      vector_done,
  output logic                      vector_buf,
  output logic                      vector_first,
  output logic                      vector_last,

  // SLICE PILOTS
  output logic [SLICES-1:0]         pil_valid,
  output logic [1:0]                pil_buf,        // per row
  output logic [1:0][1:0]           pil_beat,       // per row
  output logic [1:0][BEAT_BITS-1:0] pil_data        // per row
);

  localparam int ROW_SLICES = SLICES / 2;

  logic [4:0] beat_count;
  logic       dropping;         // discarding up to the next tlast
  logic [1:0] buffers_used;
  logic       load_buf;
  logic       search_open;
  logic [7:0] vectors_left;
  logic       first_pending;

  // FRAMING
  logic accept;
  logic vector_beat;
  logic last_position;
  logic new_vector;
  logic good_end;
  logic late_end;
  logic dropped;

  assign accept        = s_axis_pilot_tvalid && s_axis_pilot_tready;
  assign vector_beat   = accept && !dropping;
  assign last_position = beat_count == 5'(BEATS - 1);
  assign new_vector    = vector_beat && beat_count == '0;
  assign search_start  = new_vector && !search_open;
  assign good_end      = vector_beat && last_position && s_axis_pilot_tlast;
  assign late_end      = vector_beat && last_position && !s_axis_pilot_tlast;
  assign dropped       = vector_beat && (last_position != s_axis_pilot_tlast);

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
      beat_count_next = s_axis_pilot_tlast ? '0 : beat_count + 1'b1;
    end

    dropping_next     = dropping ? !(accept && s_axis_pilot_tlast) : late_end;
    buffers_used_next = buffers_used + 2'(new_vector) - 2'(dropped) - 2'(buffer_release);
    search_open_next  = search_start || (search_open && !(good_end && vectors_left == 8'd1));

    // tready is a register, so it is decided one beat ahead from the state after this cycle
    vector_start_next = !dropping_next && beat_count_next == '0;
    tready_next       = !vector_start_next
                        || (buffers_used_next != 2'd2 && (search_open_next || enable));
  end

  // DEFRAMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_pilot_tready <= 1'b0;
      beat_count          <= '0;
      dropping            <= 1'b0;
      buffers_used        <= '0;
      load_buf            <= 1'b0;
      search_open         <= 1'b0;
      vector_done         <= 1'b0;
      frame_error         <= 1'b0;
    end else begin
      s_axis_pilot_tready <= tready_next;
      beat_count          <= beat_count_next;
      dropping            <= dropping_next;
      buffers_used        <= buffers_used_next;
      search_open         <= search_open_next;
      vector_done         <= good_end;
      frame_error         <= dropped || (frame_error && !frame_error_clear);
      if (good_end) begin
        load_buf <= !load_buf;
      end
    end
  end

  // SEARCH
  always_ff @(posedge clk) begin
    if (search_start) begin
      vectors_left  <= 8'(symbols) + 8'd1;
      first_pending <= 1'b1;
    end else if (good_end) begin
      vectors_left  <= vectors_left - 8'd1;
      first_pending <= 1'b0;
    end
    vector_buf   <= load_buf;
    vector_first <= first_pending;
    vector_last  <= vectors_left == 8'd1;
  end

  // NORTH STRIP AND SPINE
  logic [SLICES-1:0]     north_valid;
  logic [1:0]            north_beat;
  logic                  north_buf;
  logic [BEAT_BITS-1:0]  north_data;
  logic [ROW_SLICES-1:0] spine_valid;
  logic [1:0]            spine_beat;
  logic                  spine_buf;
  logic [BEAT_BITS-1:0]  spine_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= '0;
      spine_valid <= '0;
    end else begin
      north_valid <= vector_beat ? SLICES'(1) << beat_count[4:2] : '0;
      spine_valid <= north_valid[SLICES-1:ROW_SLICES];
    end
  end

  always_ff @(posedge clk) begin
    north_beat <= beat_count[1:0];
    north_buf  <= load_buf;
    north_data <= s_axis_pilot_tdata;
    spine_beat <= north_beat;
    spine_buf  <= north_buf;
    spine_data <= north_data;
  end

  assign pil_valid = {spine_valid, north_valid[ROW_SLICES-1:0]};
  assign pil_buf   = {spine_buf, north_buf};
  assign pil_beat  = {spine_beat, north_beat};
  assign pil_data  = {spine_data, north_data};

endmodule
