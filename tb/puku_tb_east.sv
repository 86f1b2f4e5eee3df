// =============================================================================
// puku_tb_east.sv  Turnaround pin monitor
// =============================================================================

`timescale 1ns / 1ps

module puku_tb_east
  import puku_pkg::*;
  import puku_tb_pkg::*;
(
  input  logic                              core_clk,
  input  logic [TA_PHASE_BITS*CHANNELS-1:0] ta_phase,
  input  logic [CHANNELS-1:0]               ta_chip,
  input  logic [CHANNELS-1:0]               ta_lock
);

  // ---------------------------------------------------------------------------
  // Edge count and time
  // ---------------------------------------------------------------------------

  longint cycle   = 0;
  real    edge_ns = 0.0;

  always @(posedge core_clk) begin
    cycle   <= cycle + 1;
    edge_ns  = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Change record per channel
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge and stamped with the rising edge
  // that launched them.
  bit                     armed = 1'b0;
  int                     changes        [CHANNELS];
  real                    change_ns      [CHANNELS][CHANGE_DEPTH];
  longint                 change_cycle   [CHANNELS][CHANGE_DEPTH];
  logic [TA_PHASE_BITS-1:0] change_phase [CHANNELS][CHANGE_DEPTH];
  logic                   change_chip    [CHANNELS][CHANGE_DEPTH];
  logic                   change_lock    [CHANNELS][CHANGE_DEPTH];
  logic [TA_PHASE_BITS-1:0] last_phase   [CHANNELS];
  int                     unknown_count  = 0;
  int                     lock_rises     [CHANNELS];
  int                     lock_high      [CHANNELS];
  int                     lock_alone     [CHANNELS];
  logic                   last_lock      [CHANNELS];
  longint                 moved_cycle    [CHANNELS];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      changes[channel]    = 0;
      last_phase[channel] = '0;
      lock_rises[channel] = 0;
      lock_high[channel]  = 0;
      lock_alone[channel] = 0;
      moved_cycle[channel] = -1000;
      last_lock[channel]  = 1'b0;
    end
  end

  task automatic clear();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      changes[channel]    = 0;
      lock_rises[channel] = 0;
      lock_high[channel]  = 0;
    end
  endtask

  // ta_lock may rise only together with ta_phase. A channel whose phase
  // stands still (a downlink step of 0) shows no sample and is not judged.
  // Falls are not judged, because a stop or a start clears ta_lock at once.
  always @(negedge core_clk) begin
    if (armed) begin
      if ($isunknown(ta_phase) || $isunknown(ta_chip) || $isunknown(ta_lock))
        unknown_count++;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [TA_PHASE_BITS-1:0] phase;
        int                       slot;
        phase = ta_phase[channel*TA_PHASE_BITS +: TA_PHASE_BITS];
        if (phase !== last_phase[channel]) begin
          slot                         = changes[channel] % CHANGE_DEPTH;
          change_ns[channel][slot]     = edge_ns;
          change_cycle[channel][slot]  = cycle - 1;
          change_phase[channel][slot]  = phase;
          change_chip[channel][slot]   = ta_chip[channel];
          change_lock[channel][slot]   = ta_lock[channel];
          changes[channel]++;
          moved_cycle[channel]         = cycle;
        end
        if (ta_lock[channel] === 1'b1 && last_lock[channel] !== 1'b1)
          lock_rises[channel]++;
        if (ta_lock[channel] === 1'b1)
          lock_high[channel]++;
        if (ta_lock[channel] === 1'b1 && last_lock[channel] !== 1'b1 && phase === last_phase[channel]
            && cycle - moved_cycle[channel] < 16)
          lock_alone[channel]++;
        last_phase[channel] = phase;
        last_lock[channel]  = ta_lock[channel];
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        last_phase[channel] = ta_phase[channel*TA_PHASE_BITS +: TA_PHASE_BITS];
        last_lock[channel]  = ta_lock[channel];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------

  function automatic real time_of(int channel, int index);
    return change_ns[channel][index % CHANGE_DEPTH];
  endfunction

  function automatic logic [TA_PHASE_BITS-1:0] phase_of(int channel, int index);
    return change_phase[channel][index % CHANGE_DEPTH];
  endfunction

  // First change at or after the given time
  function automatic int first_after(int channel, real time_ns);
    int index;
    index = changes[channel] - CHANGE_DEPTH;
    if (index < 0)
      index = 0;
    while (index < changes[channel] && change_ns[channel][index % CHANGE_DEPTH] < time_ns)
      index++;
    return index;
  endfunction

endmodule
