// Engine control
module engine_control (
  input  logic       clk,
  input  logic       rst_n,

  // Setting
  input  logic       enable,

  // Activity of the units
  input  logic       skid_empty,
  input  logic       pipeline_empty,
  input  logic       tags_all_free,
  input  logic       credits_home,
  input  logic       commit_idle,
  input  logic       ports_home,
  input  logic       map_clear_busy,
  input  logic       sweep_busy,
  input  logic [3:0] slice_busy,

  // Commands
  output logic       accept,
  output logic       disabled,
  output logic       allocate_enable,
  output logic       free_enable,
  output logic       map_clear_start,
  output logic       sweep_start,
  output logic       flush_start,
  output logic       flush,

  // Status
  output logic       flushed,
  output logic       running,
  output logic       init_busy
);

  typedef enum logic [2:0] {
    INIT,
    OFF,
    SWEEP,
    RUN,
    DRAIN,
    FLUSH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       clear_pending;
  logic [3:0] busy_seen;
  logic       drained;
  logic       cleared;
  logic       swept;

  // Sample the slices' busy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= slice_busy;
    end
  end

  // Judge the end of each phase
  assign drained = skid_empty & pipeline_empty & tags_all_free & credits_home & commit_idle;
  assign cleared = ~clear_pending & ~map_clear_busy & ~|busy_seen & ports_home;
  assign swept = ~sweep_busy & skid_empty & pipeline_empty & tags_all_free;

  // Step the state
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (cleared) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (enable) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (swept) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (~enable) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (cleared) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  // Start the sweep, the map clear and the flush on the transitions
  assign sweep_start = state == OFF & enable;
  assign flush_start = state == DRAIN & drained;
  assign map_clear_start = (state == INIT & clear_pending) | flush_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      clear_pending <= 1'b1;
      accept <= 1'b0;
      flush <= 1'b0;
    end else begin
      state <= state_next;
      clear_pending <= 1'b0;
      accept <= (state_next == OFF & ~enable) | (state_next == RUN & enable);
      flush <= flush_start;
    end
  end

  // Decode the state
  assign disabled = state != RUN & state != DRAIN;
  assign allocate_enable = state == RUN;
  assign free_enable = state == RUN | state == DRAIN;
  assign flushed = state == OFF;
  assign running = state == RUN;
  assign init_busy = state == INIT;

endmodule
