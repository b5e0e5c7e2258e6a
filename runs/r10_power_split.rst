=====================================
r10: where the power goes at sign-off
=====================================

Sign-off gives ``power_mw`` 72.71 mW at SS for release 1.0's Vt step
database, on its simulated workload. That figure is the sum of the
instances' power in its report (43.71 mW) plus the SRAM estimate of the
requirements (29.0 mW), which is a constant. r10 splits the instances' part
by function with the project's power script, ``scripts/power_split.tcl``,
and looks at how well the clock gates serve that workload. No flow stage
and no sign-off step was run.

The script read r09's Vt step database from its ``fdp_vt`` sign-off run
(``layout/final.odb``), that run's extracted parasitics and the workload
activity that the run had simulated (``activity/activity.tcl``). It was run
twice through the new make target, once at each corner:

.. code-block:: text

   make measure-power MEASURE_ODB=.../fdp_vt/layout/final.odb \
     MEASURE_SPEF=.../fdp_vt/parasitics/SS.spef \
     MEASURE_ACTIVITY=.../fdp_vt/activity/activity.tcl MEASURE_CORNER=SS

The TT run named ``TT.spef`` and ``MEASURE_CORNER=TT``. The three SPEF files
of that run are one extraction and are identical byte for byte, so the two
corners differ in their standard-cell Liberty only. The SRAM views of the kit
are typical only, and every SRAM figure below is an estimate at both corners.

.. code-block:: text

   activity: 364817 of 364817 connected pins and input ports annotated (100.00%), 346 file entries match nothing
   PASS  power_split            43.537 mW at SS, report_power 43.535 mW (0.005% apart), SRAM figures from typical-only views
   PASS  power_split            44.749 mW at TT, report_power 44.748 mW (0.003% apart), SRAM figures from typical-only views

The 346 entries that match no pin are the 125 output ports, whose activity is
set on the pins that drive them, and the outputs of the 221 dummy clock loads
(``clkload*``), which have no net.

Power by group
==============

Each group is a set of instances, and a group's power is the internal,
switching and leakage power of its instances. Switching power is charged to
the cell that drives the net. The register clock pins are the flops' internal
power with every other flop pin held at zero toggles, and the SRAM clock pins
the same for the SRAMs, so the flop and SRAM rows below them hold the rest of
those cells' power.

==============================  ========  ========  ========  ========  ========  =======
group                           cells     SS        SS        TT        TT        share
                                          total     leakage   total     leakage   at SS
==============================  ========  ========  ========  ========  ========  =======
clock port buffers              2         0.017     0.000     0.019     0.000     0.0%
clock trunk                     528       5.411     0.083     6.386     0.014     12.4%
clock leaf buffers              193       0.727     0.016     0.791     0.003     1.7%
clock gates and copies (ICG)    1,621     1.861     0.370     1.481     0.060     4.3%
clock delay buffers             1,586     1.475     0.242     1.456     0.034     3.4%
clock split drivers             4         0.104     0.002     0.109     0.000     0.2%
register clock pins             13,914    2.241     0.000     2.844     0.000     5.1%
flops, other                    (same)    1.130     0.051     1.374     0.004     2.6%
SRAM clock pins                 8         22.821    0.000     22.821    0.000     52.4%
SRAMs, other                    (same)    1.039     1.031     1.039     1.031     2.4%
combinational logic             85,858    6.712     1.491     6.432     0.224     15.4%
taps, ties, fill and decap      138,871   0.000     0.000     0.000     0.000     0.0%
total                           242,585   43.537    3.286     44.749    1.369     100%
==============================  ========  ========  ========  ========  ========  =======

Figures are in mW. The clock network from the port buffers to the split
drivers takes 9.60 mW at SS (10.24 mW at TT). With the register and SRAM
clock pins, clock edges account for 34.66 mW of the 43.54 mW at SS. The trunk's 528
cells are 307 tree buffers (``clkbuf_*``) and 221 dummy loads
(``clkload*``), and the dummy loads alone take 0.32 mW of internal power at
SS and add their pin capacitance to the trunk nets. Of the 193 leaf buffers, 8 drive an SRAM clock pin. The 1,621
clock gates are 1,405 copies (``*_clone*``) and 216 gates without a copy
suffix. The
delay buffers are the trim's 1,575 ``BUFx4`` leaf delays and the 11
``BUFx12f`` root stages of ``clk_ctrl``.

The kit's SS views are characterized at 0.63 V and 100 C and its TT views at
0.70 V and 25 C, so the standard cells leak more at SS and switch with more
energy at TT. The SRAM rows are the same at both corners, since the SRAMs
have one view.

SRAM clock pins
===============

Each SRAM's clock pin draws 1.345 pJ an edge at 2.12 G toggles/s of
``clk_core``, 2.853 mW, whether or not the cycle accesses the macro. The
access share is the duty of the macro's ``ce_in`` pin in the workload.

===============================  ==================  ============  ==========  =============
SRAM                             cell                access share  clock pin   idle clock
                                                                   (mW)        edges (mW)
===============================  ==================  ============  ==========  =============
``u_feature_store/u_ram/u_ram``  fakeram7_64x256     21.64%        2.853       2.233
``u_nms/u_ram/u_ram``            fakeram7_128x64     6.57%         2.853       2.663
``u_tile_store/u_ram0/u_ram``    fakeram_256x64      2.32%         2.853       2.784
``u_tile_store/u_ram1/u_ram``    fakeram_256x64      2.32%         2.853       2.784
``u_tile_store/u_ram2/u_ram``    fakeram_256x64      2.29%         2.853       2.785
``u_tile_store/u_ram3/u_ram``    fakeram_256x64      2.29%         2.853       2.785
``u_weight_store/u_ram0/u_ram``  fakeram_256x128     14.06%        2.853       2.449
``u_weight_store/u_ram1/u_ram``  fakeram_256x128     64.98%        2.853       0.998
total                                                              22.821      19.481
===============================  ==================  ============  ==========  =============

The idle column is (1 - access share) x 2.85 mW, the part that a clock gated
by the chip enable would not spend. Each SRAM also leaks 0.129 mW.

Comparison with sign-off
========================

Sign-off's ``power/instances.tsv`` sums to 43.713 mW at SS (33.903 mW
internal, 6.523 mW switching, 3.287 mW leakage), 0.176 mW (0.40%) above the
script. The difference is in the SRAM views. Sign-off's power step reads its
own copies of the SRAM Liberty, in which the read arc from ``clk`` to
``rd_out`` is combinational, where the kit's views have a ``rising_edge``
arc. With the kit's views the read data outputs carry no switching power
(0.116 mW in sign-off's report) and the flops and gates that they drive
report 0.058 mW less internal power. A copy of the script in the build
folder that read sign-off's SRAM views instead gave 43.713 mW, equal to
sign-off's sum in every group to 0.001 mW. That copy is not part of the
repository.

Clock gate efficiency
=====================

Of the 13,914 flops, 12,548 are clocked through a clock gate and 1,366
through a leaf buffer, counting the trim's delay buffers as part of the
path. The two lists below come from the same activity at SS.

Gated registers whose gate is open most of the time (enable duty over 60%)
are 47 groups of 795 flops, with 0.713 mW of flop power, of which 0.501 mW
is their clock pins. A gate that is open this often saves little over a
free-running clock, and its copies cost their own power. The 20 largest
groups follow.

=========================================================  ==================  =====  ======  ======  ======  ==========
gate                                                       register            flops  copies  enable  GCLK /  flop power
                                                                                                      clock   (uW)
=========================================================  ==================  =====  ======  ======  ======  ==========
``u_weight_store/u_word_gate/u_icg``                       ``word``            128    18      0.790   0.790   165.1
``u_feature_store/u_act_gate/u_icg``                       ``act``             24     4       0.777   0.777   25.6
``u_mac_array/g_lane[20].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.6
``u_mac_array/g_lane[12].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.5
``u_mac_array/g_lane[4].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     1       0.639   0.639   19.5
``u_sequencer/u_operand_gate/u_icg``                       ``operand_index``   17     4       0.777   0.777   19.3
``u_mac_array/g_lane[9].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     2       0.639   0.639   19.2
``u_mac_array/g_lane[1].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     2       0.639   0.639   19.2
``u_mac_array/g_lane[10].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.1
``u_mac_array/g_lane[17].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.1
``u_mac_array/g_lane[18].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.0
``u_mac_array/g_lane[19].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.0
``u_mac_array/g_lane[7].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     2       0.639   0.639   19.0
``u_mac_array/g_lane[11].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   19.0
``u_mac_array/g_lane[2].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     1       0.639   0.639   19.0
``u_mac_array/g_lane[15].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     3       0.639   0.639   18.9
``u_mac_array/g_lane[23].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   18.9
``u_mac_array/g_lane[3].u_lane/u_crop_gate/u_icg``         ``crop_acc``        24     1       0.639   0.639   18.9
``u_mac_array/g_lane[13].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   18.8
``u_mac_array/g_lane[14].u_lane/u_crop_gate/u_icg``        ``crop_acc``        24     2       0.639   0.639   18.7
=========================================================  ==================  =====  ======  ======  ======  ==========

Ungated registers whose output toggles at under 5% of their clock's rate
are 213 groups of 625 of the 1,366 ungated flops, and their clock pins take
0.604 mW at SS (0.766 mW at TT). Lane registers are grouped across the 24
lanes, and the other generate loops likewise (``[*]``). The 20 largest
groups follow.

=====================================================  =====  ==========  ==========
register                                               flops  flop power  clock pins
                                                              (uW)        (uW)
=====================================================  =====  ==========  ==========
``u_mac_array/g_lane[*].u_lane/activation_register``   48     50.8        45.7
``u_resample/u_columns/column_position``               21     21.1        21.0
``u_resample/row_position``                            21     20.9        20.8
``u_crop/row_position``                                18     17.4        17.2
``u_crop/column_position``                             15     16.7        14.5
``u_crop/next_column_position``                        15     15.9        13.9
``u_feature_store/g_writer[*].u_combiner/write_addr``  12     11.6        11.5
``u_nms/width_entry``                                  10     10.3        10.0
``u_nms/low_entry``                                    10     10.3        10.0
``u_nms/part_entry``                                   10     10.3        10.0
``u_nms/product_entry``                                10     10.3        10.0
``u_nms/bound_entry``                                  10     10.3        10.0
``u_nms/kept_entry``                                   10     10.2        10.0
``u_nms/scale_entry``                                  10     10.2        10.0
``u_nms/read_entry``                                   10     10.2        10.0
``u_nms/fold_entry``                                   10     10.2        10.0
``u_nms/compare_entry``                                10     10.4        10.0
``u_pix_in/row``                                       9      9.2         9.1
``u_resample/source_row``                              9      9.0         9.0
``u_box/u_queue/valid``                                8      7.6         7.5
=====================================================  =====  ==========  ==========

Both lists are small beside the SRAM clock pins. Gating all 625 quiet
ungated flops would save at most their 0.60 mW of clock pins, less the new
gates' own power.

Checks of the script
====================

The script fails with one line on a missing input, a corner other than SS
or TT, an activity line it cannot parse, an activity file that annotates
under 95% of the pins, a cell without Liberty, or a total that differs from
``report_power`` by more than 1%. These runs were made to see it fail. The
bad activity files are copies of sign-off's, one with a line whose toggle
rate reads ``fast`` and one without every third activity line.

.. code-block:: text

   FAIL  power_split            no SPEF at '' (set FDP_SPEF)
   FAIL  power_split            no database at '/var/cache/fdp-h2/none.odb' (set FDP_ODB)
   FAIL  power_split            FDP_CORNER is 'FF', expected SS or TT
   FAIL  power_split            /var/cache/fdp-h2/activity_bad_line.tcl line 200001 is not an activity line: set "::so::activity(u_nms.broken)" {fast 0.5}
   activity: 243212 of 364817 connected pins and input ports annotated (66.67%), 230 file entries match nothing
   FAIL  power_split            /var/cache/fdp-h2/activity_two_thirds.tcl annotates 66.67% of the pins, under 95%

Each failing run ended with exit status 1 (make reports error 1). The 1%
check against ``report_power`` was not seen to fail, since no input makes
the two disagree.

What was not checked
====================

The SRAM figures rest on the kit's typical-only views at both corners and
are estimates. The split was not run on a database with the SRAM clock
gates, which came after release 1.0, so the savings above are forecasts from
the access shares. The workload is sign-off's simulated one, and no other
workload was measured. The 1% check compares the script's sum with the same
tool's ``report_power``, and so it does not check sign-off's views or
constraints. The script holds the boundary of the functional constraints
(``BUFx4_ASAP7_75t_R`` drivers, 5 fF and 10 fF loads) and, like sign-off's
power step, defines no clocks, because every pin carries its own activity.
