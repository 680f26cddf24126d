Release 1.3: CLEAR_FULL in metal
================================

Release 1.3 adds CTRL bit 3, CLEAR_FULL, and reads version 3 at IDCODE. It is made on release 1.2's
masks: the base layers and every mask above Metal4 stay as they are, and only Metal1 to Metal4 and
Via1 to Via3 change. This folder holds the change:

* ``rtl.patch``: the RTL change against the freeze commit of release 1.2 (the parser and the
  package's REVISION).
* ``change_list.txt``: the spare cells taken, the nets added and every pin moved from one net to
  another, in the names of release 1.2's final netlist. The ECO stage (``flow/eco.mk``) applies it,
  and the spare check holds the layout to it.

The cone
--------

In the RTL, ``stat_full`` sets on a refusal for want of space and clears on CLEAR_STORE. Synthesis
of release 1.2 built its next state as

  D = seg_full_error OR (dec_done AND dec_outstanding AND dec_full) OR (Q AND NOT table_clear)

in an ``a22oi`` (``_74634_``) and a ``nand2b``. The flag's own output enters only at pin B2 of the
``a22oi``, which is the hold term. The change puts ``Q AND NOT clear_full`` on that pin, so a refusal
in the same cycle still sets the flag. Q's other loads, the pin register ``u_core.stat_full`` and
the next flop of the scan chain, keep Q itself.

``clear_full`` is ``config_act AND byte_data[3]``. The netlist already has both inputs inverted,
next to the CONFIG decode: ``_09709_`` is NOT ``config_act`` (a NAND2 of the CONFIG value state with
``take`` and the address check) and ``net7570`` is NOT ``byte_data[3]`` (an inverter that timing
repair put into the decode's region for its other loads). One NOR2 of the two gives
``clear_full``, and a MUX2 with A0 on Q, A1 on its tie-low and S on ``clear_full`` gives the hold
term:

================================  ==========================  ====================================
Net                               Driver                      Loads
================================  ==========================  ====================================
``u_core.u_parser.clear_full``    ``spare_x2y4_nor2_1`` Y     ``spare_x2y4_buf`` A
``..._clear_full_far``            ``spare_x2y4_buf`` X        ``spare_x3y4_mux2`` S
``..._stat_full_hold``            ``spare_x3y4_mux2`` X       ``_74634_`` B2
``u_core.u_parser.stat_full``     the flag's Q                pin register D, scan SCD, mux A0
================================  ==========================  ====================================

Bit 0 of the revision field moves from its tie-low cell to its tie-high cell, which gives version
3. The tie-low keeps the net that its partner had, so no net is left without a driver.

The clusters
------------

The NOR2 comes from cluster x2y4, 39 um from the CONFIG decode's NAND2, and the MUX2 from cluster
x3y4, 73 um from the flag. The two clusters lie one lattice pitch (284.6 um) apart in the same row,
so the leg from the NOR2 to the MUX2 is longer than a pitch: the BUF_8 of cluster x2y4 drives it,
and the NOR2 drives only the 26 um to that buffer. A cluster nearer the pin register
(``u_core.stat_full``) would have been wrong twice: that register only copies the flag, and it
lies far from the decode.

Each spare's inputs are tied by a Metal2 trunk that runs along the cluster's row over the input
pins. The NOR2 is the last gate on its trunk, so the trunk only has to be cut back. The MUX2's S
and A0 lie under its trunk, and its A1 at the trunk's end, so the trunk is cut back to the gate
before it and A1 is routed again to the tie net.

The stage
---------

``make release`` builds release 1.2 from its own commit (``make base``), then:

1. ``flow/eco_edit.tcl`` reads the base's final database, lifts dont_touch only on the listed
   instances and nets, moves the pins, and sets dont_touch back. No cell is added, removed or
   moved, and no repair runs.
2. ``scripts/eco_wires.py prune`` cuts from each touched net the wiring to the pins it lost and the
   wiring over the pins that now need a via, then every branch that no longer ends on a pin. It
   lists the touched nets with shapes on the held masks (``_09709_`` and ``net7570`` run on Metal5;
   their Metal5 wiring is kept) and fails if any cut wiring lies on a held mask.
3. ``flow/eco_route.tcl`` routes in a scratch session: every net's wiring becomes fixed special
   wiring, and only the new connections are routed, from Metal2 to Metal4. A net that keeps wiring
   is joined at its kept pin nearest the new pin.
4. ``scripts/eco_wires.py splice`` adds those routes to the pruned layout and checks that every
   touched net is one piece that reaches each of its pins.
5. ``flow/eco_final.tcl`` reads the result with every pin in place, runs the router's checker
   around each new connection and the antenna check, and writes the final views.
   ``flow/eco_timing.tcl`` extracts it and reports the new paths.
6. The GDS is merged and sealed as before. Fill is copied from release 1.2's GDS on every layer that
   did not change, and drawn again on the changed metals only.

Two runs of the stage give the same final DEF.
