====
Runs
====

Each row is one run of the flow on the full design. Timing is at SS in the
functional mode with ``scan_en`` held at 0, read with the parasitics of the
stage reached. r04's figures are from its whole ``signoff`` run on the final
layout; its hold figure is the worst at FF. Hold, overflow and DRC are given
once the stage reaches them. r06e is r06's database after the post-route ECO,
with the figures of the whole signoff run on it. r07 was cut off in its ECO,
and r08, one ``make signoff`` from a clean checkout, gave the figures of
release 1.0 from its sign-off run on the ECO's database, before the Vt
step. r09 repeated r08 at one commit with the locked limits compared, and
gave the same figures. r10 ran no flow: it is the power split of r09's Vt
step database. r11 stopped after global routing, and r13 is the tree stage
alone on r11's placement. r12's figures before its ECO are from a ``signoff``
run of the slack and power groups on its routed database. r14, meant as the
release run of release 1.1, gives the figures of its sign-off run on the
ECO's database, which failed on hold at FF. r15, the next release run,
gives the figures of its sign-off run on the ECO's database, which failed on
setup at SS; its area was not read. r16, the release run of release 1.1,
gives the figures of its sign-off run on the ECO's database. r17 is release
1.2's metal-only ECO on r16's hand-off database, with the figures of the
``fdp_meco`` sign-off run on its fifth and last ECO database; its RTL is
release 1.1's with the patch in ``eco/`` (3d1e8e0+), and its DRC count is
the two corner spacings of the routing check and the deck's marker at one
of them. r18 is the same ECO with its routing in passes, with the figures
of its second ``fdp_meco`` sign-off run. r19 is release 1.2's first new
layout, with the setup and hold that its post-route ECO read and reached on
extracted wires, and r19b the same layout rebuilt from global routing with
clock nets on M6 and M7. r20, r21 and r23 are ``make signoff`` runs from
clean checkouts, with the figures of their sign-off runs on the ECO's
database, and r23 is the release run of release 1.2.
r22 is the synthesis and floorplan alone of the RTL with one result bank at
24 lanes.

=====  ==========  ============  ===============  ========  =======  ==========  =====  =============================  ==========================
run    RTL commit  stage         WNS (ps)         TNS (ps)  hold     overflow    DRC    area (um2, std cells / util)   record
=====  ==========  ============  ===============  ========  =======  ==========  =====  =============================  ==========================
r01    2e0db85     placement     -124.2           -7,885    n/a      0.19 (gpl)  n/a    13,778 / 55.1%                 r01_first_placement.rst
r02    d061a6b     placement     -19.6            -337      n/a      0.20 (gpl)  n/a    13,551 / 53.4%                 r02_timing_fixes.rst
r03    5b89e17     placement     +18.6            0         n/a      0.19 (gpl)  n/a    13,591 / 53.5%                 r03_crop_register.rst
r04    5b89e17     sign-off      +31.5            0         -4.7     0 (grt)     2      14,547 / 56.3%                 r04_first_full_pass.rst
r05    5b89e17     global route  +0.3 (grt)       0         met      0 (grt)     n/a    15,102 / 57.7%                 r05_clock_balance.rst
r06    5b89e17     sign-off      +25.1            0         +7.2     0 (grt)     0      14,695 / 56.7%                 r06_designed_tree.rst
r06e   5b89e17     sign-off      +23.6            0         +6.8     0 (grt)     0      14,697 / 56.7%                 r06_eco.rst
r07    5b89e17     final stage   +33.2 (final)    0         met      0 (grt)     0      14,837 / 57%                   r07_clean_checkout.rst
r08    5b89e17     sign-off      +31.5            0         +6.3     0 (grt)     0      14,698 / 56.7%                 r08_make_signoff.rst
r09    5b89e17     sign-off      +31.5            0         +6.3     0 (grt)     0      14,698 / 56.7%                 r09_release_repeat.rst
r10    5b89e17     analysis      n/a              n/a       n/a      n/a         n/a    n/a                            r10_power_split.rst
r11    255d8ce     global route  +0.6 (grt)       0         met      0 (grt)     n/a    n/a                            r11_sram_gates_and_leaves.rst
r12    3d1e8e0     sign-off      +23.4            0         +3.9     0 (grt)     0      14,653 / 56.6%                 r12_power_recovery.rst
r13    255d8ce     tree stage    -1.9 (cts)       -2.6      met      n/a         n/a    n/a                            r11_sram_gates_and_leaves.rst
r14    3d1e8e0     sign-off      +2.9             0         -1.7     0 (grt)     0      14,579 / 56.4%                 r14_release_1_1.rst
r15    3d1e8e0     sign-off      -18.1            -30.4     +5.9     0 (grt)     0      n/a                            r15_release_1_1.rst
r16    3d1e8e0     sign-off      +29.3            0         +5.2     0 (grt)     0      14,547 / 56.3%                 r16_release_1_1.rst
r17    3d1e8e0+    ECO sign-off  +28.9            0         +5.2     0 (grt)     3      14,547 / 56.3%                 r17_release_1_2_trial.rst
r18    3d1e8e0+    ECO sign-off  +28.9            0         +5.2     0 (grt)     0      14,547 / 56.3%                 r18_meco_routing.rst
r19    4be7c98     ECO           +22.7 (eco)      0         +5.2     0 (grt)     0      n/a                            r19_release_1_2_layout.rst
r19b   4be7c98     ECO           +14.8 (eco)      0         +5.8     0 (grt)     0      n/a                            r19_release_1_2_layout.rst
r20    4be7c98     sign-off      +18.6            0         +0.5     0 (grt)     0      14,490 / 56.2%                 r19_release_1_2_layout.rst
r21    8b5cf75     sign-off      +35.2            0         +4.4     0 (grt)     0      15,095 / 57.7%                 r21_release_1_2_candidate.rst
r22    a81a35d     floorplan     n/a              n/a       n/a      n/a         n/a    13,877 / 54.6%                 r21_release_1_2_candidate.rst
r23    a81a35d     sign-off      +32.0            0         +7.4     0 (grt)     0      14,665 / 56.6%                 r23_release_1_2.rst
=====  ==========  ============  ===============  ========  =======  ==========  =====  =============================  ==========================
