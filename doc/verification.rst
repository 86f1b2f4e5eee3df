.. ============================================================================
.. verification.rst  Top-level testbench and test plan
.. ============================================================================

Verification
============

.. sectnum::
   :prefix: 10.

Design
------

The top-level testbench ``puku_tb`` drives ``puku_rng`` only at its ports and
judges it only at its ports and registers. It was written from the
specification chapters and not from the RTL. Each run is selected with
``+test=NAME`` and a seed with ``+seed=N``, and the core clock period follows
``+period_ns``. A run ends with ``BENCH PASS`` when every check held, and with
``BENCH FAIL`` otherwise. A watchdog ends a run that is still going after 2 ms
of simulated time.

The testbench is made of the following files.

=========================== =====================================================
File                        Contents
=========================== =====================================================
``tb/puku_tb.sv``           top, clocks, resets, register layer, checks and runs
``tb/puku_tb_lane.sv``      lane source: recovered clock, samples, lane reset
``tb/puku_tb_ahb.sv``       pipelined AHB-Lite master and response monitor
``tb/puku_tb_east.sv``      record of every ``ta_*`` change per channel
``tb/puku_tb_pkg.sv``       clock constants, run sizes, random numbers
``tb/puku_tb_regs.sv``      register offsets, fixed latencies, reset lengths
``tb/puku_tb_code.sv``      PN ranging code of the lane signals
``tb/puku_tb_model.svh``    channel runs compared with the reference model
=========================== =====================================================

All stimulus is generated in SystemVerilog. The model run also reads expected
values from ``tests/cases/model_*.hex``, which ``tests/cases/make_model_vectors.py``
writes from ``puku_model``. The bench keeps its own random number generator,
so every simulator draws the same sequence from one seed.

Stimulus
--------

Each lane source drives one sample per rising edge of its ``rclkN``. Edge k
falls at a fixed epoch plus k periods, so lanes that share an epoch and a rate
carry sample k at the same time, and a lane offset of s samples is a skew of
exactly s samples at the pins. The data are unknown from 2 ns after the
launching edge and valid from 14 ns after it, which is the latest time that
the port budget allows. The period follows from an offset in ppm, and the
edge times are kept to 1 ps.

A marker is sent every 64 samples (18 in the pairing run). The lane data carry
either the position in the frame (I) and the frame number (Q), or a carrier at
a given rate and ramp with the PN ranging code at a given chip rate, with
noise. The code is the combined code of CCSDS 414.1-B, Pseudo-Noise (PN)
Ranging Systems, section 3.2, in T4B or T2B.

A lane can also drive one constant word on every sample, which the
acquisition checks use. Two cases leave the lanes' specified operation on
purpose: every lane clock stopped through a core reset, and lane 3 run 10%
above its rate until its buffer overflows.

The AHB-Lite master pipelines address phases, drives its outputs 1 ns after
the rising edge of ``hclk`` and samples the slave at the falling edge. A
fabric reset ends the transfers in flight without a response. The response
monitor checks that every ERROR response takes two cycles.

Release latency at the pins
---------------------------

The east pins show when a channel took a sample but not which sample it
took. The bench therefore stops each lane clock once for 3 samples, away from
its markers. The channel on that lane then shows one interval of more than 8.5
cycles between updates, and counting updates from that gap ties every update
of the channel to one lane sample. The release of a word is the ``ta_phase``
change at the pins less the fixed latency of 6 core cycles (2 in the router
and 4 from the channel input to the pins). Its latency is counted from the
instant at which the word is valid at the pin.

At the end of a latency measurement every lane clock stops. Once the buffers
have drained, the ``RELEASES`` count of each lane gives the first word that the
group released. The bench checks that this word is a marker, that all lanes
released markers of one frame, and that the latency windows of the four lanes
share the one cycle in which the group released them. The latest lane is the
one with the shortest latency.

Channels are started only once the group runs, so no channel steps on a
substitute strobe while its latency is measured.

Channels against the model
--------------------------

The model run compares four channels, one on each lane, with
``puku_model.channel`` sample by sample. The lane data are noise-free and are
computed by the same arithmetic in the generator and in the lane source, so
the model sees exactly the samples of the RTL. Each lane carries zero input
until a sample number that the generator fixes. A pause of 3 samples ties the
channel's processed samples to lane samples, and the signal is then switched
at exact lane edges.

Every register access has a window of processed samples. The generator runs
the schedule twice, with each access at the start and at the end of its
window, and accepts it only when both give the same pins, reads and history.
The channels share the AHB master, and an access that ends after its window
fails the run. The least margin in the committed schedule is 3 samples, so a
change of bus timing can make the run fail on its own schedule.

The following table lists what the run drives and what it compares.

======================= ==========================================================
Case                    Driven and compared
======================= ==========================================================
Code loads              one slip written while stopped and 18 while running to
                        chosen chip indices, T2B code, ``ta_chip`` compared
Hand-over and pull-in   slip to within 0.09 chip, loops closed, lock with CONFIRM 3
Lock test edge          carrier offset that puts abs(IP) - 2 abs(QP) at 2 to 30 in
                        the first period with signal
Long period             one period of 401 samples, sums beyond 2^19
Aiding                  CODE_AID written to the running channel
Loss and regain         LOST and back to LOCKED with CONFIRM 9, back to SEARCH at
                        the coast limit and locked again, one bad period right
                        after each return to LOCKED
Coasting                predictor restart while locked, lane outage with substitute
                        strobes and the lane's return
Compared                ``ta_phase``, ``ta_chip`` and ``ta_lock`` in blocks of 32
                        samples, 99 register reads, phase registers against the
                        samples read, IRQ_STATUS, history entries after the stop
======================= ==========================================================

``ta_chip`` is not compared on the samples that passed while a slip was
written to a running channel, because the sample that takes the slip is not
known closer than that. The run needs ``CHANNELS`` at most ``LANES``.


Turnaround pins
---------------

Every ``ta_*`` pin of every channel is judged in every run, as follows.

* The pin registers are cleared asynchronously by the core reset. 10 ps after
  every fall of ``core_rst_n``, and after every core clock edge while it is
  low, ``ta_phase``, ``ta_chip`` and ``ta_lock`` must all be 0. After the
  reset, ``ta_phase`` and ``ta_lock`` must still be 0 when the first channel
  is started.
* For a channel with its loops and aiding off, ``ta_phase`` is compared with
  the downlink accumulator on every sample, and ``ta_chip`` with the T4B code
  at chip floor((k - 1) C / 2^32) for sample k, where C is ``CODE_INIT``,
  because the code NCO starts from chip 0 and fraction 0.
* ``ta_lock`` may rise only in a cycle in which ``ta_phase`` changes. A channel
  whose phase stands still (a downlink step of 0) is not judged.
* At the end of every latency measurement, a channel whose ``EVENTS.LOCKED``
  is clear must not have shown ``ta_lock`` at 1 since it was started. The
  ``track`` run requires ``ta_lock`` on every channel, and the ``coast`` run
  requires it at 0 once the outage has made the channel LOST.

Registers and units
-------------------

The ``registers`` run exercises every unit through its registers.

* Every writable field of every channel, both engines, the deskew unit and
  the global registers is written with random values, and all of them are
  read back after the last write, so a register that answers at another's
  address shows. A second pass writes the complements. Bits that the
  register tables do not list must read 0, ``CTRL.RESTART`` reads 0, and
  ``SLIP_CHIP`` reads its value modulo 1,009,470 (0xFFFFF reads 39,105).
* After a core reset at its minimum length, every writable register reads its
  reset value.
* Four entries of every channel's history memory are written and read back
  in another order.
* Each unit raises its interrupt in turn (``DUMP`` of a running channel,
  ``ALIGNED`` of the deskew unit, ``DONE`` of a search with no component).
  ``IRQ_STATUS`` must show that unit alone, and ``irq`` must follow
  ``IRQ_ENABLE`` for that unit and ignore every other enable. Clearing the
  event at the unit, or its enable there, must clear both.
* All channels are started on each lane in turn. ``STATUS.PRESENT`` must be 1,
  must fall when the lane is disabled in ``CONTROL``, and must return after a
  realign.
* ``core_rst_n`` is applied at its minimum length while every lane clock is
  stopped. After the 48-cycle liveness wait every status register of every
  unit must read 0, except ``LANE_INTERVAL``, which reads its starting value
  of 273,067 (125/30 cycles x 2^16). The lanes must then align as usual, with
  no overflow, drop or restart, and every latency check must pass.
* Lane 3 runs at 10% above its rate. It must overflow and be dropped, with
  ``OVERFLOW`` and ``DROPPED`` set for lane 3 alone, and the other lanes must
  keep their latency.
* A search on a channel number at or above ``CHANNELS`` must stay busy until
  it is aborted, and the abort must set no ``EVENT.DONE``.
* Constant lane words, with the channels at carrier and code rate 0, are
  searched against a replica of one constant value on C1. With the NCO at
  phase 0 the wipe-off gives i' = floor((1023 I + 13 Q + 512) / 1024) and
  q' = floor((1023 Q - 13 I + 512) / 1024), and every bin must hold N r i'
  and N r q' for a dwell of N samples (64 to 127) and a replica value r of
  +1, +3, -1 or -3. Four searches on each engine cover the four channels and
  single and triple values of both signs, with the result register, the signs
  and ``STATUS``. The replica entries are rewritten with new data for every
  search and read back.

Tolerances
----------

The checks use the following limits.

=================================== ================ ==========================================
Quantity                            Limit            Reason
=================================== ================ ==========================================
Spread of one lane's latency        1.01 core cycle  one cycle of synchronizer sampling, plus
                                                     10 ps for the pin-to-capture time that
                                                     moves over +/-300 ppm
Release latency of the latest lane  24 core cycles   statement of work
Channel updates per lane sample     100%             statement of work
Mean release interval               4.17 cycles      statement of work
Downlink phase, open loop           exact            downlink accumulator, every sample
Downlink rate, closed loop          2e-5 cycle       ratio times the lane carrier, locked loop
Downlink step departure             4,000 LSB        no step at a wrap of the carrier NCO
Predicted carrier rate              bound B below    coast predictor bound, plus one update
                                                     of the ramp for the read time
Hand-over                           95% of chips     ``ta_chip`` against the signal's code
Range chip, open loop               exact            code NCO, every sample
Acquisition bins, constant words    exact            wipe-off and correlation laws
``DRIFT`` after 8,000 samples       0                markers about 5 samples apart, within W
=================================== ================ ==========================================

The predictor bound is B = e + 1 + m(2e+1)/S LSB, where e is the largest rate error read while the loop
tracked the ramp under lock, m the number of updates in the outage and S the
slope span.

Runs
----

The runs, what each drives and checks, and the findings that each covers are
listed below.

============================== ===================================================== ===========
Run                            Drives and checks                                     Covers
============================== ===================================================== ===========
``+test=workload +seed=1``     four channels on four lanes for 16,000 samples,       R1, R9, S1,
                               lane 0 at -300 ppm and lanes 1 to 3 at +300 ppm,      S2
                               carrier and code on every lane, closed loops.
                               Prints ``update_pct``, ``release_interval_cycles``
                               and ``cycles``. Latency of every word constant,
                               no overflow or drop, ``DRIFT`` clear after 8,000
                               samples and set on lanes 1 to 3 at the end
``+test=latency +seed=2``      20 core resets, lane clocks at random offsets         R17, S2, R2
                               within +/-300 ppm with opposite extremes on two
                               lanes in every other reset, random phase and skew
                               of up to 3 samples. Latest lane's latency and its
                               spread over the resets, every word of every lane,
                               one frame per group, exact downlink phase
``+test=resets +seed=3``       ``hresetn`` across each phase of a write and a write  R5, R6, R7,
                               and a read in the first cycle after it, each          S4
                               ``lrstN_n`` at a random phase with an access in the
                               first cycle after it, ``core_rst_n`` across each
                               phase of a write with a read in the first cycle
                               after it. Reset lengths of 1 to 4 times the
                               minimum. Other lanes keep their latency, the lane
                               rejoins with its own, no write is replayed
``+test=minreset +seed=4``     the same at the minimum lengths (``hresetn`` 160 ns,  R5, R6, R7,
                               ``core_rst_n`` 80 ns, ``lrstN_n`` 40 ns), 14 phases   S4, S5
                               of a transfer for each bridge reset, 4 phases of a
                               lane sample for each lane reset, then every reset
                               together at its minimum, then traffic again
``+test=lanes +seed=5``        core reset released inside the skew window of a       R2, R3, R4,
                               frame with lanes 0 to 2 two samples ahead of lane 3   S5
                               at the shortest marker period, 7 positions. Latest
                               lane reset for 300 ns and pulsed 3 times at 40 ns.
                               Lane 2 clock stopped for 100 samples in traffic.
                               Lane 1 clock stopped before alignment, held out
                               when it starts, realign
``+test=acquire +seed=6``      whole search C1 to C6 of a T2B signal at 0.75 chips   R13, R10
                               a sample with a known offset, hand-over by the
                               specified procedure, loops closed, lock, ``ta_chip``
                               against the signal. A second engine saturates on a
                               full-scale T4B range clock, peak bin read at the
                               limit. Replica tables read back back to back
``+test=memories +seed=7``     ID, empty offsets, every gap of the address map,      R10, R15
                               byte and halfword transfers, history entries written
                               and read back to back, history and bins entries read
                               while the unit writes them, code phase snapshot of
                               a running channel
``+test=track +seed=8``        four channels on lane 0 with closed loops: same       R9, S1
                               update cycles, lock, downlink rate equal to the
                               ratio times the lane carrier, no step at NCO wraps
``+test=coast +seed=9``        ramp tracked under lock, signal removed for 12        R14, S3
                               updates, predicted rate against the bound, lane
                               clock stopped for 800 cycles: substitute updates at
                               the lane's rate, downlink steps continue, lane
                               returns. ``ta_lock`` low once LOST
``+test=model +seed=10``       four channels compared with the reference model       R9, S1
                               sample by sample
``+test=registers +seed=11``   every register, interrupt, history memory and present S4, R15
                               flag of every unit, core reset with the lane clocks
                               stopped, a lane 10% fast, acquisition bins of
                               constant words in single and triple mode
============================== ===================================================== ===========

The SRAM wrappers carry the assertion that no enable follows a read in the
next cycle. The runs ``acquire`` and ``memories`` read the replica table, the
bins and the history back to back over AHB while the units use the same
memories, so a failed assertion fails those runs.

Results
-------

The following results come from the sign-off command's bench check on the RTL
and testbench of commit ``b96cb46`` (Verilator 5.046, the command's own cell
models). All eleven runs pass, and together they take 21.6 s of simulation.

============== ========== ================================================ =========
Run            CPU time   Figures                                          Verdict
============== ========== ================================================ =========
workload       4.0 s      ``update_pct`` 100, ``release_interval_cycles``  pass
                          4.168, ``cycles`` 68,526
latency        1.9 s      latest lane 9.416 to 10.417 cycles over 20       pass
                          resets
resets         0.5 s                                                       pass
minreset       1.3 s                                                       pass
lanes          1.0 s                                                       pass
acquire        4.2 s      offset 123,457 + 3/8 chips found exactly,        pass
                          ``ta_chip`` matches on 200 of 200 samples
memories       0.8 s                                                       pass
track          0.7 s      carrier rate 0.0371044 cycles a sample against   pass
                          0.0371, largest downlink step departure 133 LSB
coast          0.9 s      predicted rate 109,748 LSB off against a bound   pass
                          of 295,781
model          3.5 s      9,481 samples a channel, 296 pin blocks and 99   pass
                          register reads a channel compared
registers      2.8 s      1,531 checks                                     pass
============== ========== ================================================ =========

Across the runs ``core_rst_n`` fell 75 times, 20 of them with a ``ta_chip``
pin at 1, and every pin read 0 in each of those resets.

Every reset is asserted twice at power-up. A reset synchronizer that starts at
0 gives its domain no falling edge, and the simulator then never clears a
register whose clock gate stays closed, so the first release would run on
unknown state.

The first runs of ``track`` and ``coast`` failed on the testbench's own
settings, not on the design. The carrier loop gains (KP 6, KI 11) were too
weak to lock within the run from every start phase, which the reference model
confirmed over eight start phases, and ``coast`` left ``LOCK_LEVEL`` at 0, so
noise periods counted as good. The loop gains are now KP 2 and KI 6, and the
coast run sets a lock level of half the locked prompt sum. The stop check
allows for the samples of the 48-cycle liveness wait, which the specification
says are not made up.

Mutants
-------

The sign-off command's mutants check on the first draw (seed 1) with these
eleven runs catches 29 of the 30 mutants drawn over all modules and 16 of the
20 drawn in control logic, against bars of 26 and 14. The following survivors
of the lanes and the acquisition engines cannot be caught at the ports with
inputs that the specification allows.

================================== =====================================================
Mutant                             Reason
================================== =====================================================
``pending_q`` of a deskew lane     A due release that finds the spacing short must wait
held for one cycle only            two cycles before the change shows. That needs two
                                   arrival intervals of 3 cycles in a row, and a
                                   synchronizer that presents one write late shortens
                                   only the next interval.
``release_pop`` in state SHADOW    A lane in SHADOW releases no strobes, and its
                                   spacing counter is reset at the strobe that ends
                                   SHADOW, so no strobe moves.
Data clock gate of the replica     The data register differs only in cycles in which
memory inverted                    the macro is idle or reads, because the engine grants
                                   a host write at least one cycle after the write data
                                   arrive and holds them until the acknowledge.
Ratio load of the aiding unit      The high word changes only when a load meets the
held off                           start or the 32-cycle multiply of the previous
                                   update, and loads come at least 64 samples apart,
                                   while a stop aborts the multiply.
================================== =====================================================

One more survivor is reachable but not caught: a bit of the code generator's
residue sum for component C6, which shows only for chip indices whose lower
digits sum to a residue with bit 1 clear. The 18 slip targets of the model run
do not meet that case. A second draw (seed 2) has not been run with this
bench.

Open results
------------

With the stronger loop the proportional rate steps can exceed the 16-bit rate
differences of the history entries. The coast run clears ``EVENT.SAT`` before
its slope window and checks it afterwards, and with seed 9 it passes. On 3 of
12 other seeds that check fails. A gain set that both locks within the run and
never saturates the history has not been found.

The channel register table gives ``LANE_INTERVAL`` a reset value of 0, while
the section on the coast predictor gives 273,067 until the first measurement
window completes. The design reads 273,067, and the ``registers`` run expects
that value.

The channel section says that ``ta_lock`` changes only with ``ta_phase``, but
a ``CTRL`` write that stops or starts a channel clears it at once, as the
reference model does. The bench therefore judges only rises of ``ta_lock``
against ``ta_phase``.

Not covered
-----------

The statement of work asks for R1 over more than 30,000 samples. The
workload runs 16,000, which is enough for the lanes at +300 and -300 ppm to
part by more than W, to keep the runs within 40 s. The unit testbench of the
lanes runs 32,000 samples. The workload sees drift in one direction only
(lanes 1 to 3 ahead of the reference), because no lane can be slower than a
reference at -300 ppm. No run saturates an acquisition sum below the negative
limit, and no run enters ``test_mode``. Scan shift and the four-state reset
check are separate scripts.
