module power_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // chip power handshake
  input  logic        pwr_sleep_req,
  output logic        pwr_sleep_ack,

  // nothing outstanding on any router port
  input  logic        idle,

  // router ready enable, taken by the ready registers at the next edge
  output logic        accept_enable,

  // slice controls
  output logic [7:0]  clamp,
  output logic        slice_clock_enable,
  output logic        slice_rst_n
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    SLEEP,
    WAKE_CLOCK,
    WAKE_RESET,
    WAKE_RELEASE
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [2:0]   reset_count;
  logic [2:0]   reset_count_next;
  logic         clamp_next;
  logic         clamp_state;
  logic         clock_enable_next;
  logic         slice_rst_n_next;
  logic         ack_next;
  logic         sleep_request;

  sync_bit u_sleep_sync (
    .clk(clk),
    .data_in(pwr_sleep_req),
    .data_out(sleep_request)
  );

  assign accept_enable = (state == RUN) & ~sleep_request;

  // sleep and wake-up sequence
  // The slice clocks start one cycle before the slice reset is asserted and stop only
  // after it has been released, so the synchronous reset always sees clock edges.
  always_comb begin
    state_next = state;
    reset_count_next = reset_count;
    clamp_next = clamp_state;
    clock_enable_next = slice_clock_enable;
    slice_rst_n_next = slice_rst_n;
    ack_next = pwr_sleep_ack;
    case (state)
      RUN: begin
        if (sleep_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!sleep_request) begin
          state_next = RUN;
        end else if (idle) begin
          state_next = SLEEP;
          clamp_next = 1'b1;
          clock_enable_next = 1'b0;
          ack_next = 1'b1;
        end
      end
      SLEEP: begin
        if (!sleep_request) begin
          state_next = WAKE_CLOCK;
          clock_enable_next = 1'b1;
        end
      end
      WAKE_CLOCK: begin
        state_next = WAKE_RESET;
        reset_count_next = 3'd0;
        slice_rst_n_next = 1'b0;
      end
      WAKE_RESET: begin
        reset_count_next = reset_count + 3'd1;
        if (reset_count == 3'd7) begin
          state_next = WAKE_RELEASE;
          slice_rst_n_next = 1'b1;
        end
      end
      WAKE_RELEASE: begin
        if (sleep_request) begin
          state_next = SLEEP;
          clock_enable_next = 1'b0;
          ack_next = 1'b1;
        end else begin
          state_next = RUN;
          clamp_next = 1'b0;
          ack_next = 1'b0;
        end
      end
      default: begin
        state_next = WAKE_CLOCK;
        clamp_next = 1'b1;
        clock_enable_next = 1'b1;
      end
    endcase
  end

  // One copy of the clamp register per slice, placed beside it, so that no single
  // register drives the 1,488 clamps and the merge compare behind them.
  assign clamp_state = clamp[0];

  // reset enters the wake-up sequence with the slices in reset and their clocks running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKE_RESET;
      reset_count <= 3'd0;
      clamp <= '1;
      slice_clock_enable <= 1'b1;
      slice_rst_n <= 1'b0;
      pwr_sleep_ack <= 1'b0;
    end else begin
      state <= state_next;
      reset_count <= reset_count_next;
      clamp <= {8{clamp_next}};
      slice_clock_enable <= clock_enable_next;
      slice_rst_n <= slice_rst_n_next;
      pwr_sleep_ack <= ack_next;
    end
  end

endmodule
