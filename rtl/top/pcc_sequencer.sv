// Symbol and readout sequencer with the search count behind STATUS.idle.
module pcc_sequencer
  import pcc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  // PILOT INPUT
  input  logic       search_start,
  input  logic       vector_done,
  input  logic       vector_buf,
  input  logic       vector_first,
  input  logic       vector_last,
  output logic       buffer_release,

  // SLICE CONTROL
  output logic       ctl_start,
  output logic       ctl_first,
  output logic       ctl_buf,

  // READOUT REQUESTS
  output logic       rdo_req,
  output logic [2:0] rdo_ring,
  output logic [6:0] rdo_angle,
  output logic       rdo_first,
  output logic       rdo_last,
  output logic       rdo_window,

  // READOUT
  input  logic       result_free,
  input  logic       far_done,
  input  logic [6:0] window_start,
  input  logic       search_end,

  // STATUS
  output logic       idle
);

  // Steps counted from ctl_start at T
  localparam logic [10:0] RELEASE_STEP = 11'd1021;   // beat 0 captured at T + 1024
  localparam logic [10:0] NEXT_STEP    = 11'd1023;   // next ctl_start at T + 1024
  localparam logic [10:0] READOUT_STEP = 11'd1027;   // first far request at T + 1028
  localparam logic [10:0] QUIET_STEP   = 11'd1028;

  localparam logic [2:0]  WINDOW_LAST  = 3'd4;

  typedef enum logic [1:0] {
    READOUT_IDLE,
    READOUT_FAR,
    READOUT_WAIT,
    READOUT_WINDOW
  } readout_state_t;

  readout_state_t readout_state;

  logic [1:0]  buffer_ready;      // vector loaded, symbol not started
  logic [1:0]  buffer_first;
  logic [1:0]  buffer_last;
  logic        read_buf;
  logic [10:0] timer;
  logic        readout_pending;
  logic [6:0]  window_base;
  logic [2:0]  window_offset;
  logic [2:0]  searches_open;

  // START RULES
  logic readout_active;
  logic symbol_start;
  logic readout_start;

  // The next search may start while its predecessor's last window request is on the pins
  assign readout_active = readout_pending
                          || (readout_state != READOUT_IDLE && !(rdo_window && rdo_last));
  assign symbol_start   = buffer_ready[read_buf] && timer >= NEXT_STEP && !readout_active;
  assign readout_start  = readout_pending && timer >= READOUT_STEP && result_free;

  // SYMBOLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready    <= '0;
      read_buf        <= 1'b0;
      timer           <= QUIET_STEP;
      readout_pending <= 1'b0;
      ctl_start       <= 1'b0;
      buffer_release  <= 1'b0;
    end else begin
      if (vector_done) begin
        buffer_ready[vector_buf] <= 1'b1;
      end
      if (symbol_start) begin
        buffer_ready[read_buf] <= 1'b0;
        read_buf        <= !read_buf;
        timer           <= '0;
        readout_pending <= buffer_last[read_buf];
      end else begin
        if (timer != QUIET_STEP) begin
          timer <= timer + 1'b1;
        end
        if (readout_start) begin
          readout_pending <= 1'b0;
        end
      end
      ctl_start      <= symbol_start;
      // The deframer registers the release once more beside its own state, so it is sent a cycle early.
      buffer_release <= timer == RELEASE_STEP - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_done) begin
      buffer_first[vector_buf] <= vector_first;
      buffer_last[vector_buf]  <= vector_last;
    end
    ctl_first <= buffer_first[read_buf];
    ctl_buf   <= read_buf;
  end

  // READOUT REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_state <= READOUT_IDLE;
      rdo_req       <= 1'b0;
    end else begin
      case (readout_state)
        READOUT_IDLE: begin
          if (readout_start) begin
            readout_state <= READOUT_FAR;
            rdo_req       <= 1'b1;
          end
        end
        READOUT_FAR: begin
          if (rdo_last) begin
            readout_state <= READOUT_WAIT;
            rdo_req       <= 1'b0;
          end
        end
        READOUT_WAIT: begin
          if (far_done) begin
            readout_state <= READOUT_WINDOW;
            rdo_req       <= 1'b1;
          end
        end
        READOUT_WINDOW: begin
          if (rdo_last) begin
            readout_state <= READOUT_IDLE;
            rdo_req       <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (readout_state)
      READOUT_IDLE: begin
        rdo_ring   <= 3'(RINGS - 1);
        rdo_angle  <= '0;
        rdo_first  <= 1'b1;
        rdo_last   <= 1'b0;
        rdo_window <= 1'b0;
      end
      READOUT_FAR: begin
        rdo_angle  <= rdo_angle + 1'b1;
        rdo_first  <= 1'b0;
        rdo_last   <= rdo_angle == 7'(ANGLES - 2);
      end
      READOUT_WAIT: begin
        // The angle keeps counting here and times the loop for the assertion below
        rdo_ring      <= '0;
        rdo_angle     <= far_done ? window_start : rdo_angle + 1'b1;
        rdo_first     <= 1'b1;
        rdo_window    <= 1'b1;
        window_base   <= window_start;
        window_offset <= '0;
      end
      READOUT_WINDOW: begin
        rdo_first <= 1'b0;
        rdo_last  <= rdo_ring == 3'(RINGS - 1) && window_offset == WINDOW_LAST - 3'd1;
        if (window_offset == WINDOW_LAST) begin
          rdo_ring      <= rdo_ring + 1'b1;
          rdo_angle     <= window_base;
          window_offset <= '0;
        end else begin
          rdo_angle     <= rdo_angle + 1'b1;
          window_offset <= window_offset + 1'b1;
        end
      end
    endcase
  end

  // IDLE
  logic [2:0] searches_open_next;

  assign searches_open_next = searches_open + 3'(search_start) - 3'(search_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searches_open <= '0;
      idle          <= 1'b0;
    end else begin
      searches_open <= searches_open_next;
      idle          <= !enable && searches_open_next == '0;
    end
  end

  // CHECKS
  // The checks start with the first reset, since the state before it is unknown (gate simulation
  // starts from random values).
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!rdo_req || timer == QUIET_STEP)
        else $error("pcc_sequencer: readout request %0d cycles after ctl_start", timer);
      if (readout_state == READOUT_WAIT) begin
        assert (far_done ? rdo_angle <= 7'd14 : rdo_angle < 7'd14)
          else $error("pcc_sequencer: readout loop longer than 16 cycles");
      end
    end
  end

endmodule
