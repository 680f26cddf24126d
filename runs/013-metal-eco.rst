013: CLEAR_FULL by a metal-only change (release 1.3)
====================================================

The chip of commit 4f48865, built in a fresh clone beside the locked limits
into empty build folders: ``make base`` rebuilt release 1.2 from its release
commit 4aa4e77 (final DEF SHA-256
e16e285c229caae8a12c1426e5378a71cc4d99bd4072382abfceee7613e4b0d9, equal to
run 012's), ``make release`` ran the ECO stage of eco/ on it and wrote its
GDS, and ``make -k signoff SIGNOFF_ARGS=--record`` synthesized the new RTL
and ran the sign-off and every own check. ``make power-other``, ``make
handoff RUN=013``, ``make check-handoff`` and ``make spare-docs RUN=013``
followed in the same checkout.

The verdict is SIGNOFF PASS: 30 checks passed, lock, [frozen] (12 of 12
items) and goals (5 of 5) included. The record wrote 22 figures to
runs/signoff.csv. Every own check of ``make -k signoff`` passed, the spare
check against the change list, the GDS comparison with release 1.2 and their
failing copies among them, and so did the hand-off read-back. The sign-off
took 88, its DRC 5,234 s of that minutes. The printed lines are in 013-metal-eco.txt and
013-handoff.txt.

The change
----------

The change list (eco/change_list.txt) takes three spare cells and moves
eleven pins; eco/README.rst explains the mapping. The stage's log::

    eco: dont_touch lifted on 5 of 6 instances and 3 of 8 nets
    eco: 11 pin moves, 3 nets added, 3 spares taken
    eco_wires: 11 touched nets, 2 with shapes on held masks (_09709_ net7570), 55 layer pieces cut
    eco: 58950 nets and 998045 shapes held as fixed special wiring
    eco: 35 markers from the router's checker in the scratch session
    eco_wires: 8 nets spliced, 110 pieces on Metal1 16, Metal2 49, Metal3 73, Metal4 21, Via1 16, Via2 16, Via3 14; 0 via definitions added
    eco: 0 markers around the new connections, 0 nets over the antenna ratio

``_09709_`` and ``net7570`` run on Metal5 and Via4; their wiring there is
kept, and no cut piece lies on a held mask. The 35 markers of the scratch
session are the joined nets' kept wiring against their own pins, which that
session takes off the nets; none lies on a new wire, and the router's checker
on the spliced layout, with every pin in place, finds none within two rows of
any new connection. A first trial took the cluster's first NOR2
(``nor2_0``), whose inputs lie under the tie's Metal2 trunk: the router found
no access point for them. The change list now takes ``nor2_1``, the last
gate on its trunk, and the stage cuts any trunk over a pin that needs a via
and routes the pins beyond it again (the MUX2's A1).

New wiring by net, from the scratch session:

===================================  =========  =====================================  ====
Net                                  Length um  Layers (um)                            Vias
===================================  =========  =====================================  ====
``u_core.u_parser.clear_full``       26.1       Metal2 2.1, Metal3 23.9                4
``u_core.u_parser.clear_full_far``   274.6      Metal2 0.8, Metal3 271.2, Metal4 2.5   6
``u_core.u_parser.stat_full_hold``   123.5      Metal2 0.4, Metal3 98.3, Metal4 24.8   8
``u_core.u_parser.stat_full``        87.8       Metal2 4.3, Metal3 82.3, Metal4 1.3    6
``_09709_``                          22.6       Metal2 0.8, Metal3 16.7, Metal4 5.0    6
``net7570``                          109.0      Metal2 2.9, Metal3 55.2, Metal4 50.8   8
``_30231_`` (revision bit 0)         4.0        Metal2 0.8, Metal3 3.2                 4
``spare_x3y4_lo_1`` (MUX2's A1)      3.8        Metal3 3.8                             4
===================================  =========  =====================================  ====

Cut: 55 pieces, on Metal1 to Metal4 and Via1 to Via3 (the branch of
``stat_full`` to ``_74634_`` B2, the revision tie-low's stub, and the tie
trunks over the taken inputs). Two runs of the stage, in the working build
and in this run's, gave the same final DEF (SHA-256 4f1be04c...) and, with the
GDS now written without a time stamp, the same GDS (597064ee...).

Timing of the new paths (flow/eco_timing.tcl, func mode; the other modes
read the same)::

    eco_path: func slow max u_core.u_parser.clear_full slack 3.21
    eco_path: func slow max u_core.u_parser.stat_full_hold slack 3.21
    eco_path: func fast min u_core.u_parser.clear_full slack 0.58
    eco_path: func fast min u_core.u_parser.stat_full_hold slack 0.50

Masks
-----

[frozen] (start: the base's final DEF) passed 12 of 12 items: ports, pins,
pin order, outline, base layers and clock tree unchanged, and no change on
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its figures:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 10.

The own GDS comparison (``make compare-gds``, every layer flattened) against
the rebuilt release 1.2 GDS:

========  ================  ==============  =====  =======  ==============
Layer     Name              XOR area (um2)  Added  Removed  Shapes (base)
========  ================  ==============  =====  =======  ==============
8/0       Metal1.drawing    0.000           8      4        33,883,159
10/0      Metal2.drawing    4.289           39     14       16,480,870
10/22     Metal2.filler     295.491         125    108      341,788
19/0      Via1.drawing      0.312           8      4        12,250,592
29/0      Via2.drawing      0.614           15     2        6,024,708
30/0      Metal3.drawing    112.718         72     7        6,372,005
30/22     Metal3.filler     529.512         24     177      271,935
49/0      Via3.drawing      0.578           14     2        3,235,115
50/0      Metal4.drawing    23.396          21     3        559,732
50/22     Metal4.filler     394.665         113    99       314,204
========  ================  ==============  =====  =======  ==============

The other 47 layers are identical, Metal1's fill, Metal5, Via4, TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer among them (57 layers, all
flattened, 548 s). Metal1 changed only where via landings were replaced, with
no area of difference; its fill was drawn again and came out as before.

Results
-------

==============================  ==========================  ==========================
Check                           Run 012 (release 1.2)       Run 013 (release 1.3)
==============================  ==========================  ==========================
Setup, every mode and corner    78 items, worst 0.00        the same 78 values
                                (lockup latch), output
                                port 0.167 ns
Hold, every mode and corner     worst +0.104 ns (fast),     the same
                                +0.313 ns (slow)
New paths, setup (slow)         n/a                         3.21 ns
New paths, hold (fast)          n/a                         0.50 ns
IR, MBIST load (typical)        0.997% VDD, 1.082% VSS      0.997% VDD, 1.082% VSS
IR, 1.32 V corner               1.036% VDD, 1.125% VSS      1.036% VDD, 1.125% VSS
Power, MBIST / decode loads     122.8 / 65.6 mW             122.8 / 65.6 mW
Current, worst wire / via       50.2% / 60.3% of allowed    50.2% / 60.3% of allowed
Routing, antenna                0 opens, shorts, faults     0 opens, shorts, faults
DRC (863 rules, density)        0 markers                   0 markers
LVS                             pass                        pass
Gate-level simulation           pass                        pass, test=clear_full in
                                                            the list
equiv, rtl                      against the 1.2 RTL         against the 1.3 RTL, pass
Synthesized cells               44,639                      44,645 (not placed: the
                                                            layout is 1.2's)
Wire length                     4,633,640 um                4,634,250 um
Scan shift, MBIST (routed)      pass, 20,493 cycles         pass, 20,493 cycles
Spare check                     79 clusters, all tied       79 clusters, 3 cells taken
                                                            as listed, version 3
==============================  ==========================  ==========================

Every slack item of the sign-off reads the same as in run 012's release run:
with 3.21 ns of setup and 0.50 ns of hold slack, no new path is the worst of
any mode or corner.

One own check failed in this run: the GDS comparison's test. Its copies of
the new GDS were compared with release 1.2's GDS, where nine other layers
already differ, so the case that adds one Metal2 square and must pass with
only Metal2 listed found more than that::

    gds_compare: metal2_added: 0 lines matching ' 10/0 +Metal2.drawing +[0-9]+ +[0-9]+ +[0-9.]+ +1 +0  changed', expected 1

The test was written against release 1.2's GDS compared with itself, where
the case holds. It now compares each copy with the GDS it was made from
(commit 164350f). Rerun on this run's layout in the same checkout, it
passes: the Activ and Metal5 copies, the renamed top cell and the cut-off
file fail, the Metal2 copy passes with only Metal2.drawing changed, and the
new GDS against the base passes (``gds_compare: pass``). The comparison itself, the check of record, passed as
above. While the test ran, its script was overwritten for a moment in the
checkout, which stopped it after the renamed-top-cell case with a syntax
error; the rerun ran every case.

Release run
-----------

A fresh clone of commit 972bb9f, which adds this record and
runs/signoff.csv to the layout's commit, ran ``make base`` and ``make
release`` into empty build folders beside the locked limits. The base's final
DEF equals run 012's, and the ECO stage's final DEF and GDS equal this run's
(4f1be04c... and 597064ee...), the third build of the stage with the same
result. ``signoff run signoff/thrush_sdd.toml --release -j 8`` there ended
with SIGNOFF PASS at the release bars: 31 checks passed, lock (2 of 2),
frozen (12 of 12) and record (24 of 24 figures within the record's bounds)
among them, in 50 minutes. As at every release of over 10,000 cells, the
sign-off left the kit's extra DRC rules out; this run's full sign-off ran
them with no marker. The lines are in 013-release.txt.

The base
--------

``make base`` took about 10 minutes, and its final DEF equals run 012's. Its
GDS does not equal the handed-off one (run 012's manifest: 587d9041...), and
two rebuilds differ from each other too: the GDS writer of release 1.2 put
its write time into the 532 BGNLIB and BGNSTR records. With those dates set
to zero, two rebuilds hash alike (64f681cb...), and a rebuild with the dates
set to 2026-12-26 19:40:46 hashes to 587d9041..., so run 012's GDS is the
rebuild but for its write time. From 1.3 the GDS is written without a time
stamp (the dates read zero), and the hand-off manifest records the full
hashes of the final DEF and GDS. The base stays tied to release 1.2 by its
final DEF and the release commit's own scripts.

Not run
-------

* The kit's extra DRC rules ran here in full (0 markers); at the release bars
  they are left out over 10,000 cells, as for releases 1.1 and 1.2.
* No other metal-only change was routed for comparison: the ECO stage was run
  twice on the same change list (the working build and this run) and gave
  the same final DEF and GDS.
* The handed-off GDS of release 1.2 is not on this machine, so the GDS
  comparison holds release 1.3 against the rebuilt base (M5 of the design
  review). The base's final DEF equals run 012's.
* The scratch session's 35 router markers were read, not judged: they lie on
  kept wiring against pins that the session takes off the nets, and the
  spliced layout is judged instead.
