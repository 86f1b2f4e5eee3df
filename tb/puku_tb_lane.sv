// =============================================================================
// puku_tb_lane.sv  Lane source with recovered clock and reset
// =============================================================================

`timescale 1ns / 1ps

module puku_tb_lane
  import puku_pkg::*;
  import puku_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic                   rclk,
  output logic                   rst_n,
  output logic [SAMPLE_BITS-1:0] sample_i,
  output logic [SAMPLE_BITS-1:0] sample_q,
  output logic                   mark
);

  // ---------------------------------------------------------------------------
  // Settings, written by the bench top
  // ---------------------------------------------------------------------------

  // Edge k of the lane clock falls at epoch_ns + k * period, so lanes that
  // share an epoch and a rate carry sample k at the same time.
  real    ppm            = 0.0;
  real    epoch_ns       = 0.0;
  bit     running        = 1'b0;
  logic   reset_n        = 1'b1;
  int     marker_period  = 64;
  int     frame_offset   = 0;

  // 0: position in I and frame in Q, 1: carrier with range code, 2: the
  // constant word constant_i, constant_q. Phases are in cycles and chips,
  // rates per sample, counted from sample signal_origin.
  int     data_mode      = 0;
  int     constant_i     = 0;
  int     constant_q     = 0;
  longint signal_origin  = 0;
  real    amplitude      = 1000.0;
  real    carrier_cycles = 0.0;
  real    carrier_rate   = 0.0;
  real    carrier_accel  = 0.0;
  real    chip_phase     = 0.0;
  real    chip_rate      = 0.0;
  real    chip_accel     = 0.0;
  bit     code_on        = 1'b0;
  bit     code_t2b       = 1'b0;
  real    noise          = 0.0;

  assign rst_n = reset_n;

  // ---------------------------------------------------------------------------
  // Record of launched samples
  // ---------------------------------------------------------------------------

  longint count          = 0;
  longint index          = 0;
  real    valid_ns    [SAMPLE_DEPTH];
  bit     valid_mark  [SAMPLE_DEPTH];
  int     valid_frame [SAMPLE_DEPTH];
  bit     valid_chip  [SAMPLE_DEPTH];
  longint valid_index [SAMPLE_DEPTH];
  longint valid_tag   [SAMPLE_DEPTH];

  // ---------------------------------------------------------------------------
  // Recovered clock
  // ---------------------------------------------------------------------------

  real    period_ns      = 33.333;
  longint edge_number    = 0;

  initial begin
    rclk = 1'b0;
    forever begin
      wait (running);
      period_ns = 1.0e9 / (LANE_NOMINAL_HZ * (1.0 + ppm * 1.0e-6));
      edge_number = longint'($ceil(($realtime - epoch_ns) / period_ns + 1.0e-9));
      while (running) begin
        #(epoch_ns + real'(edge_number) * period_ns - $realtime);
        if (!running)
          break;
        index = edge_number;
        rclk  = 1'b1;
        #(period_ns / 2.0);
        rclk  = 1'b0;
        edge_number++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pause
  // ---------------------------------------------------------------------------

  // The clock stops right after edge pause_last and restarts on the grid,
  // so the sample launched at pause_last is captured late and the next one
  // launched is pause_next.
  longint pause_last = -1;
  longint pause_next = -1;

  task automatic pause(input int samples);
    @(posedge rclk);
    #1;
    pause_last = index;
    running    = 1'b0;
    #(real'(samples) * period_ns);
    running    = 1'b1;
    @(posedge rclk);
    pause_next = index;
  endtask

  // ---------------------------------------------------------------------------
  // Sample values
  // ---------------------------------------------------------------------------

  function automatic int saturate(real value);
    int limit;
    limit = (1 << (SAMPLE_BITS - 1)) - 1;
    if (value > real'(limit))
      return limit;
    if (value < -real'(limit + 1))
      return -(limit + 1);
    return int'(value);
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 4; k++)
      sum += random_real(1 + LANE, -1.0, 1.0);
    return sum * 0.866;
  endfunction

  logic [SAMPLE_BITS-1:0] next_i;
  logic [SAMPLE_BITS-1:0] next_q;
  logic                   next_mark;
  int                     frame;
  int                     position;
  bit                     chip;
  real                    elapsed;
  real                    carrier;
  real                    chips;
  real                    value_i;
  real                    value_q;
  real                    sign;

  always @(posedge rclk) begin
    position  = int'((index + longint'(frame_offset)) % longint'(marker_period));
    frame     = int'((index + longint'(frame_offset)) / longint'(marker_period));
    next_mark = (position == 0);
    elapsed   = real'(index - signal_origin);
    carrier   = carrier_cycles + carrier_rate * elapsed + 0.5 * carrier_accel * elapsed * elapsed;
    carrier   = carrier - $floor(carrier);
    chips     = chip_phase + chip_rate * elapsed + 0.5 * chip_accel * elapsed * elapsed;
    chips     = chips - real'(puku_tb_code::CODE_LENGTH) * $floor(chips / real'(puku_tb_code::CODE_LENGTH));
    chip      = code_on ? puku_tb_code::combined_chip(longint'($floor(chips)), code_t2b) : 1'b0;

    if (data_mode == 0) begin
      next_i = SAMPLE_BITS'(position);
      next_q = SAMPLE_BITS'(frame);
    end else if (data_mode == 2) begin
      next_i = SAMPLE_BITS'(constant_i);
      next_q = SAMPLE_BITS'(constant_q);
    end else begin
      sign    = chip ? -1.0 : 1.0;
      value_i = sign * amplitude * $cos(6.283185307179586 * carrier) + noise * gaussian();
      value_q = sign * amplitude * $sin(6.283185307179586 * carrier) + noise * gaussian();
      next_i  = SAMPLE_BITS'(saturate(value_i));
      next_q  = SAMPLE_BITS'(saturate(value_q));
    end

    valid_ns[index % SAMPLE_DEPTH]    = $realtime + LANE_VALID_NS;
    valid_mark[index % SAMPLE_DEPTH]  = next_mark;
    valid_frame[index % SAMPLE_DEPTH] = frame;
    valid_chip[index % SAMPLE_DEPTH]  = chip;
    valid_index[index % SAMPLE_DEPTH] = longint'($floor(chips));
    valid_tag[index % SAMPLE_DEPTH]   = index;

    count = count + 1;

    #(LANE_INVALID_NS);
    sample_i = 'x;
    sample_q = 'x;
    mark     = 1'bx;
    #(LANE_VALID_NS - LANE_INVALID_NS);
    sample_i = next_i;
    sample_q = next_q;
    mark     = next_mark;
  end

  initial begin
    sample_i = '0;
    sample_q = '0;
    mark     = 1'b0;
  end

  initial begin
    for (int slot = 0; slot < SAMPLE_DEPTH; slot++)
      valid_tag[slot] = -1;
  end

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------

  function automatic bit launched(longint sample);
    return sample >= 0 && valid_tag[sample % SAMPLE_DEPTH] == sample;
  endfunction

  function automatic real sample_valid_ns(longint sample);
    return valid_ns[sample % SAMPLE_DEPTH];
  endfunction

  function automatic bit sample_is_marker(longint sample);
    return valid_mark[sample % SAMPLE_DEPTH];
  endfunction

  function automatic int sample_frame(longint sample);
    return valid_frame[sample % SAMPLE_DEPTH];
  endfunction

  function automatic bit sample_chip(longint sample);
    return valid_chip[sample % SAMPLE_DEPTH];
  endfunction

  function automatic longint sample_chip_index(longint sample);
    return valid_index[sample % SAMPLE_DEPTH];
  endfunction

  // Latest launched sample whose data were valid at the pin by the given time
  function automatic longint sample_before(real time_ns);
    longint sample;
    sample = index;
    while (sample > index - SAMPLE_DEPTH && sample >= 0
           && (!launched(sample) || valid_ns[sample % SAMPLE_DEPTH] > time_ns))
      sample--;
    return launched(sample) ? sample : -1;
  endfunction

endmodule
