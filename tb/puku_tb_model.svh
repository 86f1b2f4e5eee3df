// =============================================================================
// puku_tb_model.svh  Channel run compared with the channel model
// =============================================================================

  // ===========================================================================
  // Vectors from the model
  // ===========================================================================

  localparam int  MODEL_HEADER     = 16;
  localparam int  MODEL_OP_WORDS   = 5;
  localparam int  MODEL_PIN_WORDS  = 4;
  localparam int  MODEL_OPS_MAX    = 16384;
  localparam int  MODEL_PINS_MAX   = 32768;
  localparam int  MODEL_ROWS_MAX   = 16384;
  localparam int  MODEL_FOLLOWERS  = 16;
  localparam int  MODEL_BLOCK      = 32;
  localparam int  MODEL_ROW_MARGIN = 8;
  localparam real MODEL_STAGGER_NS = 3333.0;
  localparam int  MODEL_SLIPS_MAX  = 64;
  localparam int  MODEL_NONE       = -1;

  // Operation kinds as the generator numbers them
  localparam int  OP_SETUP         = 1;
  localparam int  OP_WRITE         = 2;
  localparam int  OP_READ          = 3;
  localparam int  OP_READ_PHASE    = 4;
  localparam int  OP_SIGNAL        = 5;
  localparam int  OP_LANE_STOP     = 6;
  localparam int  OP_LANE_RESTART  = 7;
  localparam int  OP_ANCHOR        = 8;
  localparam int  OP_READ_IRQ      = 9;
  localparam int  OP_READ_HIST     = 10;
  localparam int  OP_STOP          = 11;

  logic [31:0] model_ops  [MODEL_OPS_MAX];
  logic [31:0] model_pins [MODEL_PINS_MAX];
  logic [31:0] model_rows [MODEL_ROWS_MAX];

  int  model_op_count;
  int  model_blocks;
  int  model_followers;
  int  model_first_offset;
  int  model_follower_record [MODEL_FOLLOWERS];
  int  model_signal_on;
  bit  model_two_weight;
  real model_carrier;
  real model_accel;
  real model_chip_phase;
  real model_chip_rate;

  task automatic model_load();
    $readmemh("tests/cases/model_ops.hex", model_ops);
    $readmemh("tests/cases/model_pins.hex", model_pins);
    $readmemh("tests/cases/model_phases.hex", model_rows);
    check(!$isunknown(model_ops[0]) && !$isunknown(model_pins[0]) && !$isunknown(model_rows[0]),
          "model: vectors in tests/cases could not be read");
    model_op_count   = int'(model_ops[0]);
    model_blocks     = int'(model_ops[1]);
    model_signal_on  = int'(model_ops[2]);
    model_two_weight = model_ops[3][0];
    model_carrier    = $bitstoreal({model_ops[4], model_ops[5]});
    model_accel      = $bitstoreal({model_ops[6], model_ops[7]});
    model_chip_phase = $bitstoreal({model_ops[8], model_ops[9]});
    model_chip_rate  = $bitstoreal({model_ops[10], model_ops[11]});

    // Follower schedules, one for each offset from the first channel
    model_followers    = int'(model_ops[13]);
    model_first_offset = int'(model_ops[14]);
    check(model_followers <= MODEL_FOLLOWERS, $sformatf("model: %0d follower schedules", model_followers));
    model_follower_record[0] = MODEL_HEADER + MODEL_OP_WORDS * model_op_count;
    for (int follower = 1; follower < model_followers && follower < MODEL_FOLLOWERS; follower++)
      model_follower_record[follower] = model_follower_record[follower - 1] + MODEL_OP_WORDS
                                        * (1 + int'(model_ops[model_follower_record[follower - 1]]));
  endtask

  // Schedule of each channel: first operation word, operations, pin blocks
  // and first pin block
  int model_base        [CHANNELS];
  int model_operations  [CHANNELS];
  int model_block_count [CHANNELS];
  int model_pin_base    [CHANNELS];

  function automatic void model_schedule(int channel, int offset);
    int record;
    if (offset < 0) begin
      model_base[channel]        = MODEL_HEADER;
      model_operations[channel]  = model_op_count;
      model_block_count[channel] = model_blocks;
      model_pin_base[channel]    = 0;
      return;
    end
    record = model_follower_record[offset - model_first_offset];
    model_base[channel]        = record + MODEL_OP_WORDS;
    model_operations[channel]  = int'(model_ops[record]);
    model_block_count[channel] = int'(model_ops[record + 1]);
    model_pin_base[channel]    = int'(model_ops[record + 2]);
  endfunction

  // ===========================================================================
  // Shared register port
  // ===========================================================================

  // The channels run in threads of their own and take the AHB master in
  // turn. A waiting thread whose window ends soonest, in its own samples,
  // goes first.
  bit model_bus = 1'b0;
  bit model_want     [CHANNELS];
  int model_deadline [CHANNELS];

  function automatic int model_slack(int channel);
    return model_deadline[channel] - u_east.changes[channel];
  endfunction

  function automatic bit model_first(int channel);
    for (int other = 0; other < CHANNELS; other++)
      if (other != channel && model_want[other]
          && (model_slack(other) < model_slack(channel)
              || (model_slack(other) == model_slack(channel) && other < channel)))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic model_bus_get(input int channel);
    model_want[channel] = 1'b1;
    while (model_bus || !model_first(channel))
      @(posedge hclk);
    model_bus           = 1'b1;
    model_want[channel] = 1'b0;
  endtask

  task automatic model_bus_put();
    model_bus = 1'b0;
  endtask

  task automatic model_write(input int channel, input logic [15:0] address, input logic [31:0] data);
    model_bus_get(channel);
    reg_write(address, data);
    model_bus_put();
  endtask

  task automatic model_read(input int channel, input logic [15:0] address, output logic [31:0] data);
    model_bus_get(channel);
    reg_read(address, data);
    model_bus_put();
  endtask

  // ===========================================================================
  // Samples of a channel and of its lane
  // ===========================================================================

  // Every processed sample changes ta_phase, so the count of changes at the
  // pins is the count of samples that the channel has processed.
  bit model_broken [CHANNELS];

  task automatic model_wait(input int channel, input int sample, input string what);
    int limit;
    limit = 6 * (sample - u_east.changes[channel]) + 4000;
    while (u_east.changes[channel] < sample && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (u_east.changes[channel] < sample) begin
      fail($sformatf("model: channel %0d stopped at sample %0d waiting for sample %0d (%s)", channel,
                     u_east.changes[channel], sample, what));
      model_broken[channel] = 1'b1;
    end
  endtask

  int    model_margin [CHANNELS];
  string model_tightest [CHANNELS];

  task automatic model_late(input int channel, input int last, input string what);
    if (last - u_east.changes[channel] < model_margin[channel]) begin
      model_margin[channel]   = last - u_east.changes[channel];
      model_tightest[channel] = what;
    end
    check(u_east.changes[channel] <= last,
          $sformatf("model: channel %0d %s ended at sample %0d, after its window to %0d", channel, what,
                    u_east.changes[channel], last));
  endtask

  // Lane sample of a processed sample, from the last pause of the lane
  int     model_gap          [CHANNELS];
  longint model_last         [CHANNELS];
  longint model_next         [CHANNELS];
  longint model_rejoin       [CHANNELS];
  int     model_rejoin_first [CHANNELS];
  int     model_rejoin_last  [CHANNELS];

  function automatic longint model_launch(int channel, int sample);
    if (sample > model_gap[channel] + 1)
      return model_next[channel] + longint'(sample - model_gap[channel] - 2);
    if (sample == model_gap[channel] + 1)
      return model_last[channel];
    return model_last[channel] - 1 - longint'(model_gap[channel] - sample);
  endfunction

  // Returns 1 ns after edge number lane_edge of the lane, which launched
  // sample lane_edge and captured sample lane_edge - 1. The edge time comes
  // from the lane's own grid, because a wait on an indexed clock bit in
  // threads that run at once is not reliable in every simulator.
  task automatic model_edge(input int lane, input longint lane_edge, input string what);
    real edge_ns;
    edge_ns = lane_planned_ns(lane, lane_edge) - LANE_VALID_NS;
    if (edge_ns + 1.0 <= $realtime) begin
      fail($sformatf("model: lane %0d passed edge %0d before %s", lane, lane_edge, what));
      return;
    end
    #(edge_ns + 1.0 - $realtime);
    check(lane_index(lane) == lane_edge,
          $sformatf("model: lane %0d is at edge %0d, expected %0d, for %s", lane, lane_index(lane),
                    lane_edge, what));
  endtask

  task automatic model_signal(input int channel, input int sample, input real amplitude);
    longint launch;
    launch = model_launch(channel, sample);
    model_edge(channel % LANES, launch - 1, $sformatf("the signal change at sample %0d", sample));
    lane_signal(channel % LANES, launch - longint'(sample - model_signal_on), amplitude, model_carrier,
                model_accel, model_chip_phase, model_chip_rate, 0.0);
  endtask

  // One lane is paused at a time, away from its markers
  bit model_pausing = 1'b0;

  task automatic model_anchor(input int channel, input int first, input int last);
    longint marker;
    longint lane_edge;
    int     lane;
    lane = channel % LANES;
    model_wait(channel, first, "lane pause");
    while (model_pausing)
      @(posedge core_clk);
    model_pausing = 1'b1;
    lane_edge = lane_index(lane) + 1;
    while ((lane_edge + 1 + longint'(lane_offset(lane))) % longint'(lane_period(lane)) < 2
           || (lane_edge + 1 + longint'(lane_offset(lane))) % longint'(lane_period(lane))
              > longint'(lane_period(lane) - PAUSE_SAMPLES - 3))
      lane_edge++;
    model_edge(lane, lane_edge, "the lane pause");
    lane_pause(lane, PAUSE_SAMPLES);
    model_pausing = 1'b0;
    core_cycles(100);
    find_gap(channel, lane, "model");
    model_gap[channel]  = gap_change[channel];
    model_last[channel] = anchor_last[lane];
    model_next[channel] = anchor_next[lane];
    check(gap_change[channel] >= first && gap_change[channel] <= last,
          $sformatf("model: channel %0d lane pause fell on sample %0d, outside %0d to %0d", channel,
                    gap_change[channel], first, last));

    // After an outage the lane returns with the marker after its restart.
    // Its sample number shows where the substitute strobes ended.
    if (model_rejoin[channel] >= 0) begin
      marker = longint'(model_gap[channel]) - (model_last[channel] - 1 - model_rejoin[channel]);
      check(marker >= longint'(model_rejoin_first[channel]) && marker < longint'(model_rejoin_last[channel]),
            $sformatf("model: channel %0d lane returned at sample %0d, outside %0d to %0d", channel,
                      marker, model_rejoin_first[channel], model_rejoin_last[channel]));
      model_rejoin[channel] = -1;
    end
  endtask

  // The lane clock stops after the edge that captures the last real sample.
  // The word left at the pins is captured again when the lane restarts, and
  // must not be a marker.
  task automatic model_lane_stop(input int channel, input int sample);
    longint lane_edge;
    lane_edge = model_launch(channel, sample - 1) + 1;
    model_edge(channel % LANES, lane_edge, "the lane stop");
    lane_run(channel % LANES, 1'b0);
    check(!g_lane_marker(channel % LANES, lane_edge),
          $sformatf("model: lane %0d stopped with a marker at its pins", channel % LANES));
  endtask

  // The lane restarts two samples before a marker, with which it rejoins
  task automatic model_lane_restart(input int channel, input int first, input int last);
    real    epoch_ns;
    real    period_ns;
    real    wake_ns;
    longint lane_edge;
    model_wait(channel, first - 4, "lane restart");
    epoch_ns  = lane_planned_ns(channel % LANES, 0) - LANE_VALID_NS;
    period_ns = lane_period_ns(channel % LANES);
    lane_edge = longint'($ceil(($realtime - epoch_ns) / period_ns + 1.0e-9));
    lane_edge = lane_edge + ((longint'(MARKER_PERIOD - 2) - lane_edge) % MARKER_PERIOD + MARKER_PERIOD)
                            % MARKER_PERIOD;
    wake_ns   = epoch_ns + (real'(lane_edge) - 0.5) * period_ns;
    if (wake_ns <= $realtime) begin
      lane_edge += MARKER_PERIOD;
      wake_ns += real'(MARKER_PERIOD) * period_ns;
    end
    #(wake_ns - $realtime);
    lane_run(channel % LANES, 1'b1);
    model_rejoin[channel]       = lane_edge + 2;
    model_rejoin_first[channel] = first;
    model_rejoin_last[channel]  = last;
  endtask

  // ===========================================================================
  // Register checks
  // ===========================================================================

  int model_reads   [CHANNELS];
  int model_stopped = 0;

  // Operations after the stop wait for every compared channel to stop, so
  // that their accesses never hold up a window of a channel still running.
  task automatic model_after_stop();
    while (model_stopped < CHANNELS)
      @(posedge hclk);
  endtask

  task automatic model_read_check(input int channel, input int offset, input int first, input int last,
                                  input logic [31:0] expected);
    logic [31:0] data;
    if (first != MODEL_NONE)
      model_wait(channel, first, $sformatf("read of 0x%02h", offset));
    else
      model_after_stop();
    model_read(channel, channel_register(channel, offset), data);
    if (first != MODEL_NONE)
      model_late(channel, last, $sformatf("read of 0x%02h", offset));
    model_reads[channel]++;
    check(data === expected,
          $sformatf("model: channel %0d register 0x%02h read 0x%08h near sample %0d, model 0x%08h",
                    channel, offset, data, u_east.changes[channel], expected));
  endtask

  // A register that changes on every sample must hold the model's value of
  // one of the samples processed while it was read.
  function automatic int model_row_match(int base, int row_first, int rows, int field,
                                         logic [31:0] data, int from, int to);
    for (int sample = from; sample <= to; sample++) begin
      if (sample < row_first || sample >= row_first + rows)
        continue;
      if (model_rows[4 * (base + sample - row_first) + field] === data)
        return sample;
    end
    return -1;
  endfunction

  task automatic model_phase_check(input int channel, input int first, input int last, input int base,
                                   input int row_first);
    logic [31:0] data;
    logic [31:0] high;
    int          rows;
    int          read_from;
    int          found;
    int          offsets [3];

    rows       = last - first + 2 * MODEL_ROW_MARGIN + 1;
    offsets[0] = CH_TA_PHASE;
    offsets[1] = CH_CARR_PHASE;
    offsets[2] = CH_CODE_PHASE_LO;
    model_wait(channel, first, "phase reads");
    for (int index = 0; index < 3; index++) begin
      model_bus_get(channel);
      read_from = u_east.changes[channel];
      reg_read(channel_register(channel, offsets[index]), data);
      if (offsets[index] == CH_CODE_PHASE_LO)
        reg_read(channel_register(channel, CH_CODE_PHASE_HI), high);
      model_bus_put();
      if (offsets[index] == CH_CODE_PHASE_LO) begin
        found = -1;
        for (int sample = read_from - 2; sample <= u_east.changes[channel] + 1 && found < 0; sample++)
          if (model_row_match(base, row_first, rows, 2, data, sample, sample) == sample
              && model_row_match(base, row_first, rows, 3, high, sample, sample) == sample)
            found = sample;
        check(found >= 0, {$sformatf("model: channel %0d code phase %0d + 0x%08h read at samples %0d to %0d",
                                     channel, high, data, read_from, u_east.changes[channel]),
                           " matches no sample of the model"});
      end else begin
        found = model_row_match(base, row_first, rows, (index == 0) ? 1 : 0, data, read_from - 2,
                                u_east.changes[channel] + 1);
        check(found >= 0, {$sformatf("model: channel %0d register 0x%02h read 0x%08h at samples %0d to %0d",
                                     channel, offsets[index], data, read_from, u_east.changes[channel]),
                           " matches no sample of the model"});
      end
      model_reads[channel]++;
    end
    model_late(channel, last, "phase reads");
  endtask

  task automatic model_irq_check(input int channel, input int first, input int last, input bit expected);
    logic [31:0] data;
    if (first != MODEL_NONE)
      model_wait(channel, first, "interrupt read");
    else
      model_after_stop();
    model_read(channel, global_register(GL_IRQ_STATUS), data);
    if (first != MODEL_NONE)
      model_late(channel, last, "interrupt read");
    check(data[channel] === expected,
          $sformatf("model: IRQ_STATUS bit of channel %0d is %b near sample %0d, model %b", channel,
                    data[channel], u_east.changes[channel], expected));
  endtask

  task automatic model_history_check(input int channel, input int entry, input logic [31:0] low,
                                     input logic [31:0] high);
    logic [31:0] read_low;
    logic [31:0] read_high;
    model_after_stop();
    model_bus_get(channel);
    read_entry(history_entry(channel, entry), read_low, read_high);
    model_bus_put();
    check(read_low === low && read_high === high,
          $sformatf("model: channel %0d history entry %0d reads 0x%08h %08h, model 0x%08h %08h", channel,
                    entry, read_high, read_low, high, low));
  endtask

  // ===========================================================================
  // Pins
  // ===========================================================================

  // A slip while running is taken by the first sample after its
  // acknowledge, which the bench knows only within the samples that passed
  // during the write, so ta_chip is not compared there.
  int model_slips     [CHANNELS];
  int model_slip_from [CHANNELS][MODEL_SLIPS_MAX];
  int model_slip_to   [CHANNELS][MODEL_SLIPS_MAX];

  function automatic bit model_slipping(int channel, int sample);
    for (int slip = 0; slip < model_slips[channel]; slip++)
      if (sample >= model_slip_from[channel][slip] && sample <= model_slip_to[channel][slip])
        return 1'b1;
    return 1'b0;
  endfunction

  // Blocks of 32 samples: phase of the first, sum of the phases, and the
  // chip and lock bits
  task automatic model_pins_check(input int channel);
    logic [31:0] total;
    logic [31:0] chips;
    logic [31:0] locks;
    logic [31:0] compare;
    int          sample;
    int          misses;
    int          base;

    base = MODEL_PIN_WORDS * model_pin_base[channel];
    check(u_east.changes[channel] >= MODEL_BLOCK * model_block_count[channel],
          $sformatf("model: channel %0d processed %0d samples, the model compares %0d", channel,
                    u_east.changes[channel], MODEL_BLOCK * model_block_count[channel]));
    misses = 0;
    for (int block = 0; block < model_block_count[channel]; block++) begin
      total = '0;
      for (int bit_index = 0; bit_index < MODEL_BLOCK; bit_index++) begin
        sample              = MODEL_BLOCK * block + bit_index;
        total              += 32'(u_east.phase_of(channel, sample));
        chips[bit_index]    = (u_east.change_chip[channel][sample % CHANGE_DEPTH] === 1'b1);
        locks[bit_index]    = (u_east.change_lock[channel][sample % CHANGE_DEPTH] === 1'b1);
        compare[bit_index]  = !model_slipping(channel, sample);
      end
      checks++;
      if (32'(u_east.phase_of(channel, MODEL_BLOCK * block)) !== model_pins[base + MODEL_PIN_WORDS * block]
          || total !== model_pins[base + MODEL_PIN_WORDS * block + 1]
          || locks !== model_pins[base + MODEL_PIN_WORDS * block + 3]
          || (chips & compare) !== (model_pins[base + MODEL_PIN_WORDS * block + 2] & compare)) begin
        misses++;
        if (misses <= 4)
          fail({$sformatf("model: channel %0d samples %0d to %0d: ta_phase 0x%06h sum 0x%08h chips 0x%08h",
                          channel, MODEL_BLOCK * block, MODEL_BLOCK * block + MODEL_BLOCK - 1,
                          u_east.phase_of(channel, MODEL_BLOCK * block), total, chips & compare),
                $sformatf(" lock 0x%08h, model 0x%06h 0x%08h 0x%08h 0x%08h", locks,
                          model_pins[base + MODEL_PIN_WORDS * block], model_pins[base + MODEL_PIN_WORDS * block + 1],
                          model_pins[base + MODEL_PIN_WORDS * block + 2] & compare,
                          model_pins[base + MODEL_PIN_WORDS * block + 3])});
      end
    end
    if (misses > 4)
      fail($sformatf("model: channel %0d pins differ from the model in %0d of %0d blocks", channel, misses,
                     model_block_count[channel]));
  endtask

  // ===========================================================================
  // One channel
  // ===========================================================================

  // The first channel of a lane starts both channels of the lane with two
  // CTRL writes back to back. The second takes its first sample a few
  // samples later, and that offset chooses its schedule, in which every
  // lane event comes that many samples earlier. It drives no lane itself.
  bit model_started [LANES];

  task automatic model_start_pair(input int channel, input logic [31:0] value);
    int follower;
    follower = channel + CHANNELS / 2;
    model_bus_get(channel);
    hclk_align();
    u_ahb.clear();
    u_ahb.add(1'b1, channel_register(channel, CH_CTRL), value);
    u_ahb.add(1'b1, channel_register(follower, CH_CTRL), value);
    u_ahb.run();
    model_bus_put();
    check(!u_ahb.queue_error[0] && !u_ahb.queue_error[1],
          $sformatf("model: start of channels %0d and %0d answered ERROR", channel, follower));
    model_started[channel] = 1'b1;
  endtask

  task automatic model_follow(input int channel);
    int leader;
    int offset;
    int waited;
    leader = channel - CHANNELS / 2;

    // A wait on an expression with a local is avoided, because the
    // simulator of sign-off then shares that local between the threads.
    while (!model_started[channel - CHANNELS / 2])
      @(posedge core_clk);
    waited = 0;
    while (u_east.changes[channel] < 1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    offset = -1;
    for (int change = 0; change < u_east.changes[leader] && offset < 0; change++)
      if (u_east.time_of(leader, change) == u_east.time_of(channel, 0))
        offset = change;
    if (offset < model_first_offset || offset >= model_first_offset + model_followers
        || model_ops[model_follower_record[offset - model_first_offset]] == '0) begin
      fail($sformatf("model: channel %0d started %0d samples after channel %0d, which no schedule covers",
                     channel, offset, leader));
      model_broken[channel] = 1'b1;
      return;
    end
    model_schedule(channel, offset);
  endtask

  task automatic model_channel(input int channel);
    logic [31:0] word;
    int          kind;
    int          offset;
    int          first;
    int          last;
    logic [31:0] value;
    logic [31:0] extra;
    bit          stopped;
    bit          follower;
    int          first_seen;
    int          base;

    stopped               = 1'b0;
    follower              = channel >= CHANNELS / 2;
    model_slips[channel]  = 0;
    model_margin[channel] = 1 << 30;
    model_rejoin[channel] = -1;
    model_broken[channel] = 1'b0;
    model_reads[channel]  = 0;
    model_schedule(channel, -1);
    if (follower)
      model_follow(channel);
    else
      #(real'(channel) * MODEL_STAGGER_NS);
    base = model_base[channel];
    for (int op = 0; op < model_operations[channel] && !model_broken[channel]; op++) begin
      word   = model_ops[base + MODEL_OP_WORDS * op];
      kind   = int'(word[31:24]);
      offset = int'(word[15:0]);
      first  = int'(model_ops[base + MODEL_OP_WORDS * op + 1]);
      last   = int'(model_ops[base + MODEL_OP_WORDS * op + 2]);
      value  = model_ops[base + MODEL_OP_WORDS * op + 3];
      extra  = model_ops[base + MODEL_OP_WORDS * op + 4];
      model_deadline[channel] = (first == MODEL_NONE) ? (1 << 30) : last;
      if (follower && kind inside {OP_SETUP, OP_SIGNAL, OP_LANE_STOP, OP_LANE_RESTART, OP_ANCHOR})
        continue;

      // A follower reads its registers only after the stop, so that the
      // pairs do not crowd the windows of the register port.
      if (follower && kind inside {OP_READ, OP_READ_PHASE, OP_READ_IRQ} && first != MODEL_NONE)
        continue;
      case (kind)
        OP_SETUP: begin
          if (offset == CH_CTRL)
            model_start_pair(channel, value | 32'((channel % LANES) << CTRL_LANE));
        end
        OP_WRITE, OP_STOP: begin
          if (offset == CH_CTRL)
            value |= 32'((channel % LANES) << CTRL_LANE);
          model_wait(channel, first, $sformatf("write of 0x%02h", offset));
          first_seen = u_east.changes[channel];
          model_write(channel, channel_register(channel, offset), value);
          model_late(channel, last, $sformatf("write of 0x%02h", offset));
          if (offset == CH_SLIP_CHIP && model_slips[channel] < MODEL_SLIPS_MAX) begin
            model_slip_from[channel][model_slips[channel]] = first_seen - 2;
            model_slip_to[channel][model_slips[channel]]   = u_east.changes[channel] + 5;
            model_slips[channel]++;
          end
          if (kind == OP_STOP) begin
            model_pins_check(channel);
            model_stopped++;
            stopped = 1'b1;
          end
        end
        OP_READ: begin
          if (offset == CH_CTRL)
            value |= 32'((channel % LANES) << CTRL_LANE);
          model_read_check(channel, offset, first, last, value);
        end
        OP_READ_PHASE:   model_phase_check(channel, first, last, int'(value), int'(extra));
        OP_READ_IRQ:     model_irq_check(channel, first, last, value[0]);
        OP_READ_HIST:    model_history_check(channel, offset, value, extra);
        OP_SIGNAL:       model_signal(channel, first, real'(value));
        OP_LANE_STOP:    model_lane_stop(channel, first);
        OP_LANE_RESTART: model_lane_restart(channel, first, last);
        OP_ANCHOR:       model_anchor(channel, first, last);
        default:         fail($sformatf("model: operation %0d has no kind %0d", op, kind));
      endcase
    end
    if (!stopped)
      model_stopped++;
    $display("MODEL channel %0d: %0d samples, %0d pin blocks and %0d register reads compared%s", channel,
             u_east.changes[channel], model_block_count[channel], model_reads[channel],
             $sformatf(", least window margin %0d samples (%s)", model_margin[channel], model_tightest[channel]));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int model_done = 0;

  // Channels 0 to 3 lead on lanes 0 to 3, and channels 4 to 7 follow them
  task automatic run_model();
    active = CHANNELS;
    model_load();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      model_want[channel]     = 1'b0;
      model_deadline[channel] = 1 << 30;
    end
    for (int lane = 0; lane < LANES; lane++)
      model_started[lane] = 1'b0;
    power_on(0.0, 1'b0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_code(lane, model_two_weight);
      lane_signal(lane, 0, 0.0, model_carrier, model_accel, model_chip_phase, model_chip_rate, 0.0);
    end
    wait_grouped(4'hF, "model");
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int op = 0; op < model_op_count; op++)
        if (model_ops[MODEL_HEADER + MODEL_OP_WORDS * op][31:24] == 8'(OP_SETUP)
            && model_ops[MODEL_HEADER + MODEL_OP_WORDS * op][15:0] != 16'(CH_CTRL))
          model_write(channel,
                      channel_register(channel, int'(model_ops[MODEL_HEADER + MODEL_OP_WORDS * op][15:0])),
                      model_ops[MODEL_HEADER + MODEL_OP_WORDS * op + 3]);
    u_east.clear();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fork
        automatic int index = channel;
        begin
          model_channel(index);
          model_done++;
        end
      join_none
    end
    wait (model_done == CHANNELS);
  endtask
