Run r15: power baseline of release 1.1
======================================

Release 1.1 takes 146.906 mW on the workload run at the typical corner (106.42 mW internal, 40.45 mW switching, 0.03 mW
leakage). This run splits that figure by class, by unit and by flop activity, and lists the registers that could be
clock-gated with their load conditions. It is an analysis of sign-off's output and builds nothing.

The inputs are the sign-off output of release run r14 (release 1.1, commit 90290c2): the power table by instance and its
``power.tcl``, the activity that the power run sourced, and the layout netlist. The activity is that of the bench run
``workload`` from 228,110.6 to 598,070.3 ns, which is 47,370 core cycles. Every one of the 462,431 pins that the power run
visited had an activity from the bench (its list of pins without one is empty). ``scripts/power_split.py`` wrote
``doc/power_baseline_1.1.rst`` in under a minute:

.. code-block:: text

   S=/var/cache/barbel_rel11/eco1/signoff
   python3 scripts/power_split.py --power $S/power --activity $S/activity/activity.tcl \
       --netlist $S/layout/final.v --candidates tests/cases/power_candidates.txt \
       --title 'Power baseline of release 1.1' --output doc/power_baseline_1.1.rst
   power_split: wrote doc/power_baseline_1.1.rst: 146.906 mW, 14,899 flops, 269 candidate groups, 36 enables

In this window the acquisition runs for 98.2% of the cycles, its start command having come just before the window opened,
while tracking and the aggressor start in the first cycles and run to the end. The command strobes therefore pulse once or
not at all, and the registers that they load are idle in the whole window.

Where the power goes
--------------------

The script takes the clock tree from the netlist: a cell belongs to it when every load of its output is a clock pin or the
input of another tree cell. That gives 2,487 cells, the 2,471 ``clkbuf`` cells and 16 others (the three clock muxes, the
six delay buffers of the divided clocks, the five SRAM clock buffers and the two ``scan_clk`` input buffers). A flop's
power is split into a clock part and a data part with a least-squares fit over all flops of its cell, dynamic power =
a x clock transitions/s + b x Q transitions/s + c.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Power (mW)
     - Share
   * - flop clock part
     - 14,899
     - 48.813
     - 33.2%
   * - flop data part
     - 14,899
     - 31.350
     - 21.3%
   * - lockup latches
     - 2
     - 0.004
     - 0.0%
   * - clock tree
     - 2,487
     - 28.152
     - 19.2%
   * - clock gates
     - 49
     - 0.251
     - 0.2%
   * - other logic
     - 248,151
     - 29.795
     - 20.3%
   * - SRAMs
     - 12
     - 8.510
     - 5.8%
   * - leakage
     - 265,600
     - 0.032
     - 0.0%

.. list-table::
   :header-rows: 1

   * - Flop cell
     - Flops
     - a (fJ per clock transition)
     - b (fJ per Q transition)
     - c (uW)
     - Clock part on the free clock (uW)
     - Residual, rms (uW)
     - R2
   * - ``sg13g2_sdfrbp_1``
     - 14,757
     - 16.09
     - 125.68
     - 0.234
     - 4.121
     - 1.085
     - 0.921
   * - ``sg13g2_sdfrbp_2``
     - 142
     - 17.54
     - 219.74
     - 0.500
     - 4.491
     - 2.192
     - 0.860

The clock takes 77.2 mW, 52.6% of the block: the clock part of the flops, the tree, which carries the switching power of
every clock net down to the flops' clock pins, and the gates. Of the flops' clock part, 41.7 mW (28.4% of the block) is spent
in clock cycles in which the flop keeps its value. The 3,848 flops on the free core clock whose output changes in under 1%
of the cycles have a clock part of 15.9 mW by themselves.

The largest units, with the cells that carry no unit in their names (synthesized gates and the flow's buffers) given to the
unit that all paths from their outputs reach first:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops below 5%
     - Flop power (mW)
     - Total (mW)
   * - clock tree
     - --
     - --
     - --
     - 28.153
   * - ``u_lane_array.band[0]``
     - 2,705
     - 1,465
     - 13.736
     - 22.087
   * - ``u_lane_array.band[1]``
     - 2,707
     - 1,453
     - 13.525
     - 20.651
   * - ``u_code_tracking``
     - 1,387
     - 796
     - 10.617
     - 14.349
   * - ``u_aggressor_gen``
     - 1,072
     - 552
     - 8.836
     - 11.541
   * - ``u_sample_frontend``
     - 494
     - 81
     - 5.684
     - 9.659
   * - ``u_code_memory`` (four SRAMs)
     - 955
     - 908
     - 4.296
     - 6.234
   * - ``u_partial_sum_store.bank[0]`` to ``bank[3]`` (two SRAMs each)
     - 681 each
     - 391 to 515
     - 3.10 to 3.12
     - 5.18 to 5.24
   * - ``u_partial_sum_store``
     - 893
     - 892
     - 4.426
     - 4.441

Flop activity, as Q toggles per core cycle. Free flops see every core edge, and the others sit behind a lane gate or on
``clk_half`` or ``clk_quarter``:

.. list-table::
   :header-rows: 1

   * - Q toggles per core cycle
     - Free flops
     - Power (mW)
     - Their clock part (mW)
     - Gated or divided flops
     - Power (mW)
   * - below 1%
     - 3,848
     - 19.133
     - 15.871
     - 1,477
     - 2.468
   * - 1% to 5%
     - 1,911
     - 8.551
     - 7.887
     - 2,590
     - 4.426
   * - 5% to 20%
     - 1,170
     - 5.676
     - 4.824
     - 902
     - 3.905
   * - 20% and over
     - 2,160
     - 27.711
     - 8.909
     - 841
     - 8.306
   * - all
     - 9,089
     - 61.070
     - 37.491
     - 5,810
     - 19.104

Candidates for clock gating
---------------------------

Free flops whose output changes in under 20% of the core cycles number 6,929 and take 33.4 mW, of which 28.6 mW is their
clock part. Grouped by register name, 36 groups take at least 0.2 mW each. Their load conditions were read from the
``always_ff`` blocks of ``rtl/`` and stand in ``tests/cases/power_candidates.txt``, with the pin whose duty marks the
condition. Most of them load in every cycle and hold a value that is used only in some cycles, so the pin is the valid bit
or strobe that marks the use. The first 15 by power:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power (mW)
     - Enable (duty from)
     - Idle
     - Saving (mW, estimate)
   * - ``bank[*].u_store_bank.coherent_stage[*][*]``
     - 768
     - 3.327
     - ``valid_stage`` one stage earlier
     - 0.9135
     - 2.892
   * - ``stored_word[*][*][*]``
     - 512
     - 2.506
     - SRAM read (``A_MEN`` without ``A_WEN``) one cycle earlier
     - 0.9460
     - 2.003
   * - ``bank[*].u_store_bank.dump_stage[*][*]``
     - 576
     - 2.416
     - ``valid_stage`` one stage earlier
     - 0.9135
     - 2.169
   * - ``bank[*].u_store_bank.count_stage[*][*]``
     - 256
     - 1.353
     - ``valid_stage`` one stage earlier
     - 0.9135
     - 0.964
   * - ``u_code_memory.rdata_q[*][*]``
     - 256
     - 1.265
     - ``sram_en_q`` without ``sram_we_q``
     - 0.9769
     - 1.036
   * - ``bank[*].u_store_bank.write_data[*]``
     - 256
     - 1.180
     - ``valid_stage[6]``
     - 0.9135
     - 0.967
   * - ``bank[*].u_store_bank.address_stage[*][*]``
     - 252
     - 1.056
     - ``valid_stage`` one stage earlier
     - 0.9135
     - 0.949
   * - ``u_energy_unit.power[*]``
     - 188
     - 0.935
     - ``valid_stage[4]``
     - 0.9135
     - 0.708
   * - ``u_discriminator.high_high[*][*]``
     - 144
     - 0.800
     - ``stage1_valid`` (its input, ``dump && dump_clean``)
     - 0.9961
     - 0.592
   * - ``u_discriminator.high_low[*][*]``
     - 150
     - 1.166
     - ``stage1_valid``
     - 0.9961
     - 0.616
   * - ``u_energy_unit.high_square[*]``
     - 92
     - 0.501
     - ``valid_stage[3]``
     - 0.9135
     - 0.346
   * - ``u_energy_unit.mixed_product[*]``
     - 104
     - 0.500
     - ``valid_stage[3]``
     - 0.9135
     - 0.392
   * - ``u_acq_reader.slot_data[*][*]``
     - 128
     - 0.481
     - ``fill[p]``, bounded by ``flight_valid[2]``
     - 0.9680
     - 0.511
   * - ``u_agg_reader.slot_data[*][*]``
     - 128
     - 0.463
     - ``fill[p]``, bounded by ``flight_valid[2]``
     - 0.9708
     - 0.512
   * - ``u_trk_reader.slot_data[*][*]``
     - 128
     - 0.461
     - ``fill[p]``, bounded by ``flight_valid[2]``
     - 0.9686
     - 0.511

A group counts every flop of the register, the busy bits included, so some groups have more flops here than in the list of
quiet flops. The saving of a group is an estimate: the clock part of each of its free flops times the idle fraction of its
enable. It leaves out the clock tree's share below a new gate and the power of the gate itself. For the 36 groups it comes to
18.7 mW (12.7% of the block), of which 12.3 mW is in the partial-sum store (the bank pipelines, ``stored_word`` and
``best_energy``), 2.6 mW in the code memory, 1.9 mW in the aggressor, 1.6 mW in tracking and 0.4 mW in acquisition
control. Three groups get no gate, because their value is used in every cycle: the banks' ``valid_stage``, the tracking
``phase_delay`` (it reaches ``TRACK_PHASE``, which runs on while tracking is stopped) and ``ref_early`` (tracking loads it at
any start). Two save nothing in this workload, because their enable is on throughout it: tracking's ``chip_idx``
(``running``) and the acquisition NCO's ``phase`` (``active``, idle 1.8%).

Limits of the figures
---------------------

- The fit describes the flop power only roughly (rms residual 1.09 uW on a mean of 5.37 uW). The residual depends on the
  duty of Q, which the fit does not see: free flops that toggle in under 1% of cycles take 5.61 uW with Q held at 0 and
  5.64 uW with Q held at 1, but 3.62 uW with Q at 1 for 30% to 70% of the time, where the fit gives 4.37 to 4.43 uW for
  all three. The Liberty clock power of ``sg13g2_sdfrbp_1`` is given per state of Q and Q_N (``when`` conditions such as
  ``Q * !Q_N``). A power tool that takes the two duties as independent leaves part of a flop at duty 0.5 in states that no
  condition covers, which would explain the lower figure. This was not checked further. It makes the clock part of held
  registers (configuration copies) larger than the fit says, and that of registers at a middle duty smaller.
- The store banks' enables are read as the mean duty of all 32 ``valid_stage`` bits, which are equal to six digits
  (0.0864682).
- Enables that are an OR of signals without a pin of their own use a sum of duties, an upper bound (``best_energy``, the
  code NCOs' rate words, whose ``rate_take`` is the rise of the loop filter's ``clk_quarter`` valid bit). The readers' fills
  use ``flight_valid[2]``, which covers both slots.
- The aggressor's registers already sit behind the aggressor's own gate, which is open throughout the workload, so they
  count as free here. A gate of their own would sit in series with it unless the two enables are joined.
- Unit totals give unnamed logic to a unit by where its outputs lead. 1.9 mW reaches several units and is listed as shared.
- No gated netlist was built or simulated, so none of the savings is measured.

The script fails, with a message and exit code 1, on a missing file, a line that it cannot parse, a flop without clock or Q
activity, and a candidate pattern that matches no flop. With ``instances.tsv`` cut at 10,000,000 bytes (mid-line):

.. code-block:: text

   python3 scripts/power_split.py --power /tmp/h1/bad/power --activity $S/activity/activity.tcl \
       --netlist $S/layout/final.v --output /tmp/h1/bad/out.rst
   power_split: FAIL: /tmp/h1/bad/power/instances.tsv:170912: expected 6 fields, got 5: '_144161_\tsg13g2_o21ai_1\t4.379723694825088e-9\t9.762116448541747e-9\t1'

Cut at line 200,000 instead, it gave ``power_split: FAIL: 62758 instances are in only one of instances.tsv and the
netlist``, and it wrote no output file in either case.
