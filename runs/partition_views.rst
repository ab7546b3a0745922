Partition views against flat timing
===================================

The top times each partition through the Liberty view that the view stage
measures per port (specification, "Partition views"). A per-pin comparison of
those views with flat timing had read hold at four control inputs of the
partition (``nrg_ready``, ``sym_valid``, ``buf_release``, ``rd_valid``) 27 to
70 ps pessimistic, and at one ``err`` output 36 ps optimistic at FF. We found
that the views were right and the comparison was wrong: it read OpenSTA's pin
slack, which at these pins is not the slack of the worst path through them.

Cause
-----

With clock reconvergence pessimism removal on, OpenSTA's pin slack can carry
the reconvergence credit of another path to the same endpoint. The four
control inputs steer skid buffers, so their endpoints inside the partition
also take paths from registers on the partition's own clock tree, which earn
a credit. The path from the top's register earns none, because the top's tree
and the partition's part at the ``clk`` port. On T15's top with the partition
flat, at SS::

    u_panel0/hold6905/A   slack_min_rise 367.4   (pin slack, credit on)
    u_panel0/hold6905/A   slack_min_rise 300.1   (pin slack, credit off)

    report_checks -path_delay min -rise_through u_panel0/hold6905/A
    Startpoint: nrg_ready[0]$_SDFF_PN0_
    Endpoint: u_panel0/nrg_data[33]$_DFFE_PP_
                     0.0  524.5   clock reconvergence pessimism
                          300.1   slack (MET)

    report_checks -path_delay min -to u_panel0/nrg_data[33]$_DFFE_PP_/D
    Startpoint: u_panel0/u_beam_filter.head[16]$_DFF_P_
                   -25.0  499.5   clock reconvergence pessimism
                           63.4   slack (MET)

The view puts the same pin at 297.4 ps, 2.7 ps under the path. The
``err_norecord`` output on M1's layouts shows the same fault on the top's
side, at a receiving register that also takes paths from the top's own
registers: pin slack read 162.5 ps on the views and 126.4 ps flat, where the
worst paths are 126.8 and 123.0 ps.

No path across the partition edge earns a reconvergence credit, so pin slack
with the credit off equals the worst path through the pin. On the 76 pins
(19 per copy) read both ways in every session below, the two agree within
0.1 ps.

Method
------

Each figure comes from one ``sta`` session per mode and corner. The flat
session reads the top's netlist and parasitics of T15 and the partition's of
P10, the latter once per copy with ``read_spef -path``. The view session
reads the top the same way with the partition's Liberty view in place of its
netlist. Both read constraints whose port budgets count from a named
register, so that the two readings share one reference. The sessions print,
for every partition pin, its pin slack with the credit on (``PIN1``) and off
(``PIN0``), and the worst path through the pins named in ``PATH_PINS``
(``PATH``). An input is read at the leaf inputs of its net inside the
partition (flat) or at the view's pin, an output at the top's inputs on its
net. For the A0 hand-off at SS in functional mode::

    H=build/handoff/A0
    export CORNER=ss CORNER_LIBS="SS libraries and SRAM views" SDC=$H/bse_top/bse_top.func.sdc \
      TOP_NETLIST=$H/bse_top/bse_top.v TOP_SPEF=$H/bse_top/bse_top_ss.spef \
      PANEL_NETLIST=$H/bse_panel/bse_panel.v PANEL_SPEF=$H/bse_panel/bse_panel_ss.spef \
      PATH_PINS="nrg_ready sym_valid buf_release rd_valid err_*"
    PANEL=flat sta -no_init -exit scripts/view_pins.tcl > flat.txt
    PANEL=$H/work/bse_panel/bse_panel_ss.lib sta -no_init -exit scripts/view_pins.tcl > view.txt
    python3 scripts/view_pins.py flat.txt view.txt PIN1     # as the earlier comparison read it
    python3 scripts/view_pins.py flat.txt view.txt PIN0
    python3 scripts/view_pins.py flat.txt view.txt PATH

The tables below were made by scratch sessions of the same method before
these scripts were written, with the top's committed constraints and their
reference register fixed by hand, on views of P10 written before this
change. The scripts on the A0 hand-off gave the same SS functional figures
within 0.1 ps. A row takes the larger difference over the four copies and
the worse of rise and fall.

The view stage itself reads pin slack at its ports. In a session of the
partition alone at SS (data slew 25 ps, clock slew 20 ps), pin slack and
worst path agreed at all 339 timed ports, setup and hold, rise and fall. It
now turns the credit off all the same (776b7d9), since no port path shares a
clock path. The partition's arcs and Liberty at SS came out byte for byte the
same.

Results
-------

Hold slack, views minus flat, at the pins of the weakness. "Pin slack" is the
earlier reading and "Worst path" the report's:

============== ========== ========= =========== ========== ==========
Pin            SS, pin    SS, worst FF, pin     FF, worst  M1 FF, pin
               slack      path      slack       path       / path
============== ========== ========= =========== ========== ==========
nrg_ready      -70.0      -3.0      -45.9       -1.6       -45.7 / -1.6
sym_valid      -54.6      -3.1      -36.3       -1.6       -37.2 / -1.1
buf_release    -54.9      -1.9      -36.1       -0.9       -36.3 / -0.7
rd_valid       -55.5      -1.9      -0.9        -0.9       -36.4 / -0.7
err_norecord   +8.4       +8.4      +4.4        +4.4       +36.1 / +4.4
err_overflow   +8.8       +8.8      +4.5        +4.5       +7.1 / +4.5
============== ========== ========= =========== ========== ==========

T15 in shift mode gives the same figures at these pins. "M1 FF" is the
earlier comparison's own data: M1's sign-off netlists and SS parasitics, with
the views measured then.

Over every partition pin of T15 (908 inputs and 397 outputs of the four
copies), views minus flat by pin slack with the credit off, which is the
worst path:

========================== ============== ==============
Check                      SS             FF
========================== ============== ==============
Setup into the partition   +0.2 to +4.1   -1.2 to +2.4
Hold into the partition    -3.6 to -0.1   -2.1 to +0.8
Setup out of the partition -10.4 to -3.3  -5.7 to -1.3
Hold out of the partition  +3.7 to +8.9   +1.5 to +4.7
========================== ============== ==============

The views therefore read hold from the partition's outputs up to 8.9 ps
better than flat timing at SS and 4.7 ps at FF. The clock pin is most of it.
The view lumps the partition's clock net (19.6 fF at SS) at its pin, so the
top's last tree buffer drives it without the resistance of the 12 ps wire
inside, and the partition's arcs count that wire from an ideal source. The
top thus reads the partition's clock about 3.5 ps later than flat timing
does, and its outputs up to 8 ps later. We left this as it is, and the flat
timing check stays the measure at the boundary. The worst hold slack out of
the partition is 28.3 ps flat and 33.0 ps on the views at SS
(``u_panel0/rd_data[26]``).

Scan inputs
-----------

The views were measured with the functional constraints, which hold
``scan_en`` and ``scan_in`` still, so they had no arcs at those pins and the
top's scan shift timed no path into the partition. In shift mode, the worst
setup into the partition is at ``scan_en``, 415.9 ps flat at SS, and the top
on the views read 6533.0 ps at ``ing_first`` instead. The view stage now
measures the ports that the functional constraints hold and scan shift does
not with their case analysis lifted (5744112). On views written that way
from the same partition database:

============================ ========= ============ ============
Shift mode, SS               Flat      Views before Views after
============================ ========= ============ ============
Worst setup into partition   415.9     6533.0       419.3
``scan_en`` hold             291.5     none         288.9
``scan_in`` hold             143.2     none         141.0
============================ ========= ============ ============

At FF, ``scan_en`` setup reads 3148.0 ps flat and 3149.7 on the new views,
and ``scan_in`` hold 36.0 against 35.2. The functional arcs of the new views
equal the old ones, and the top's functional slack at every partition pin is
unchanged.

Early and late files
--------------------

The view stage also writes each corner's arcs as an early and a late file,
with one clock-to-output arc per output and no ``sdf_cond`` (776b7d9). We
read T15's top on the partition's views in three ways and compared the slack
at every partition pin in functional mode with that of the single file::

    read_liberty bse_panel_ss.lib                                      ;# single file
    read_liberty -min bse_panel_ss_early.lib; read_liberty -max bse_panel_ss_late.lib
    read_liberty bse_panel_ss.lib                                      ;# with every sdf_cond line taken out

=============================== ======================= =============
Reading                         SS                      FF
=============================== ======================= =============
Early and late pair             within 0.1 ps           within 0.1 ps
Single file without sdf_cond    setup out of the        not run
                                partition 16.8 to
                                30.9 ps better, the
                                rest within 0.1 ps
=============================== ======================= =============

The 0.1 ps is the wire behind the view's output pin, whose delay OpenSTA
works out from the driving arcs: on ``u_panel3/err_framing`` the pin's delay
and slew are the same both ways, and the next buffer's delay differs by
0.04 ps. Without its conditions, the single file lost its late arcs, since
OpenSTA keeps one of two equal timing groups, and the first is the early
one.

OpenSTA read all twelve Liberty files of the A0 hand-off without an error or
warning. Yosys 0.69 (``read_liberty -lib``, then ``write_verilog
-blackboxes``) read them too and gave the same black box for the early and
the late file of each corner, 27 port declarations for the partition and 55
for the top. Yosys reads no timing, so it shows only that the files parse.

Not checked
-----------

* The comparison ran on T15's ECO database, which has had no sign-off run,
  and on the flow's own extraction. Sign-off extracts again.
* The new views were written in a scratch folder and read by these sessions
  only. The top has not been routed on them.
* The TT views were written but not compared, since the top is timed at SS
  and FF.
