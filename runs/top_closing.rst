Top: closing stage on the open extractor's parasitics, and flat timing on the top's reference
=============================================================================================

What decided it
---------------

The top's sign-off of commit a21ce72 read setup 0.57 ps short at SS in
``func`` and ``bist`` on one endpoint, the credit path from
``g_credit_lane[6]`` row 1 stage 4 to the top's register
``part_vrd_credit[38]``, where the flow's own extraction read +23.6 ps on
the same path. Flat timing on the sign-off outputs missed setup by 4.8 ps at
SS on four engine inputs and on the same credit path.

Where the two extractions part
------------------------------

Both extractions use the kit's rules and via resistances on the same wires.
The sign-off's extractor is OpenROAD's; the flow's is the router's own.
Totals over each level's SPEF (wire capacitance), read with a short script
on the files of commit a21ce72:

==========  ==============================  ==============================
Level       Router's own extraction         OpenROAD's (sign-off's)
==========  ==============================  ==============================
ctu_part    83.10 pF                        77.95 pF
ctu_top     699.85 pF                       660.12 pF
==========  ==============================  ==============================

In all the router reads more, but net by net it does not: on the credit
path its nets carry 4 to 10% less capacitance (``rebuffer4762`` 9.79 fF
against 10.40, ``load_slew39408`` 5.58 against 6.14). Over the 3,131
endpoints that both read under 60 ps at SS in ``func``, OpenROAD's
parasitics gave 2.9 ps more slack on average, but from 24.2 ps less
(the credit path) to 38.4 ps more. With OpenROAD's parasitics, 1 endpoint
stood under 0 ps, 3 under 5 and 14 under 10; with the router's, none under
5 and 5 under 10. A margin on the router's reading would have had to cover
the worst of that spread, some 25 ps, on about 750 endpoints.

The credit path, both readings (SS, ``func``, sign-off's constraints):

=====================================  ===============  ===============
                                       Router's         OpenROAD's
=====================================  ===============  ===============
launch clock arrival                   1010.3 ps        1053.2 ps
capture clock arrival                  898.8 ps         933.1 ps
data path (flop, 8 cells)              708.3 ps         726.9 ps
clock reconvergence pessimism          54.4 ps          57.5 ps
slack                                  +23.6 ps         -0.57 ps
=====================================  ===============  ===============

The path holds two hold delay cells (HB1xp67, 113 ps) and five RVT
buffers between the row stage and the credit register.

The stage
---------

The top's last stage now reads the slew stage's DEF in OpenROAD, extracts
it there (``flow/extract_open.tcl``), and times the routed database on that
SPEF at every corner (``flow/close_eco.tcl``, ``make`` stage ``close``).
Each setup endpoint under 10 ps at the slow corner has the combinational
cells on its worst path swapped to the SLVT flavour of the same size, which
keeps footprint and pins: no cell moves, no wire changes, and the SPEF
stays that of the final wires. A swap is taken back where the worst hold
path through the cell falls under 5 ps and below what it was.

Run of the flow of commit e2b8da8, on the layout of commit a21ce72
(``build/ctu_top/close.log``):

======================================  ==================  ==================
Flow's constraints, OpenROAD's SPEF     Before              After
======================================  ==================  ==================
setup, worst                            -0.7 ps             +10.0 ps
hold, worst                             +6.4 ps             +6.4 ps
endpoints under 10 ps                   24                  0
cells swapped to SLVT                   ..                  118
swaps taken back for hold               ..                  0
======================================  ==================  ==================

Of the 118 cells, 102 are buffers (64 BUFx2, 36 BUFx4, 2 BUFx3) and 16
are hold delay cells (HB1xp67 to HB4xp67). The stage took, on
8 threads, with the final report and the GDS: 4 minutes.

Flat timing on the top's reference
----------------------------------

The flat check read the top's source constraints, whose budgets count from
the register nearest the mean arrival over every register of the design.
Flat, that mean counts the partitions' registers, which the top clocks 0
to 24 ps after its own, so each input budget counted from a later register
than the top's own timing does. The flat check now reads the top's
constraints as the hand-off views resolve them, which name the top's
reference register for each budget, and ``make flat-timing-mean`` keeps
the old reading. Which change closed each miss, setup at SS in ``func`` and
``bist`` (flat, on the sign-off's parasitics of each layout):

======================================  ==============  ==============  ==============  ==============
Path                                    a21ce72, flat   a21ce72, top's  e2b8da8, flat   e2b8da8, top's
                                        mean            reference       mean            reference
======================================  ==============  ==============  ==============  ==============
engine inputs to the ingress, worst     -4.8 ps         >= -0.7 ps      +3.6 ps         +9.5 ps
credit path to ``part_vrd_credit[38]``  -0.7 ps         -0.7 ps         met             met
whole design                            -4.8 ps         -0.7 ps         +3.6 ps         +9.5 ps
======================================  ==============  ==============  ==============  ==============

On the old layout the reference moved the input paths by at least 4.1 ps
(the run kept only its worst path, the credit path at -0.7 ps, so the
inputs' own figure there is a bound); on the new one it moves them by
5.9 ps. It cures no skew: it only counts the budgets from the registers
that the top's timing counts from. The credit path was a real skew inside the top (the launching
row stage clocked 120 ps after the credit register), which the closing
stage met with the swaps on its path. The closing stage also lifted the
engine input paths, which stood under 10 ps on its parasitics, so on the
new layout flat timing passes with either reference.

On the sign-off outputs of commit e2b8da8 (``make flat-timing``,
``runs/flat_timing.txt``): setup +9.5 ps and hold +21.5 ps at SS in
``func`` and ``bist``, setup +42.8 ps in ``shift``; at FF setup +189.5 ps
and hold +6.4 ps in every mode. On those of commit a21ce72 with the top's
reference: setup -0.7 ps and hold +21.5 ps at SS in ``func`` and ``bist``,
setup +42.8 ps in ``shift``; at FF hold +6.4 ps in every mode.

The resolved constraints named the slow corner's library for each driving
cell (``-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so they did not
read at FF, and the flat check stopped there. The views step now writes
them without a corner's library name, and reads each back with the slow
cells and with the fast ones.
