Hand-off A0
===========

The hand-off views of A0 were built by ``make handoff`` (f58411f) from P10's
partition and T15's top. A new run of the top was writing the top's build
folder at the time, so the databases were read from copies taken before it
reached them::

    make handoff REVISION=A0 THREADS=2 \
      HANDOFF_DATABASE.A0.bse_panel=COPY/bse_panel/eco.odb HANDOFF_GDS.A0.bse_panel=COPY/bse_panel/final.gds \
      HANDOFF_DATABASE.A0.bse_top=COPY/bse_top/eco.odb HANDOFF_GDS.A0.bse_top=COPY/bse_top/final.gds

The copies' netlists and parasitics were T15's and P10's as well; the
partition's database is the one that sign-off run S14 passed. The run wrote
``build/handoff/A0/bse_panel``, ``build/handoff/A0/bse_top`` and
``SHA256SUMS``, and took 27 min 25 s at two threads, one session at a time:

=========================== ================ ================
Step                        Partition        Top
=========================== ================ ================
Views at SS, TT and FF      9 min            9.5 min
Constraints of both modes   3.5 min          3.5 min
Constraints read back       1 min            1 min
=========================== ================ ================

The top's first views gave its reset pins setup arcs read against the
period, 9254 ps on ``presetn``, and put ``scan_in[36]`` on ``clk``. After
the view stage's fix (dd7b695) the same command built the views and
constraints again in 25 min 56 s, the copies of layout, netlist and
parasitics being in place. The reset pins now carry no arc and
``scan_in[36]`` has its arcs on ``pclk``. At SS, compared in a session of
their own, every other arc of the top and the partition's arcs, Liberty
files and abstract came out as before; TT and FF were not compared.

The B0 constraints step was tried once with the A0 partition's database in
place of B0's, ``make LEVEL=bse_panel REVISION=B0
HANDOFF_DATABASE.B0.bse_panel=COPY/bse_panel/eco.odb
build/handoff/B0/bse_panel/bse_panel.func.sdc``: the file ended with the B0
rules after the functional constraints, and was deleted after.

The constraints name the register that each clock's port budgets count from,
the one nearest the mean register arrival at SS, TT and FF together::

    #   clk: u_spatial_dft.g_acc_lane[0].g_acc_k0[3].even_real[18]$_DFF_P_/CLK, mean register arrival SS 329.5 ps, TT 243.1 ps, FF 196.2 ps
    #   clk: u_gather.u_beam_fifo.g_entry[1].entry_data[18]$_DFF_P_/CLK, mean register arrival SS 474.5 ps, TT 348.5 ps, FF 277.6 ps
    #   pclk: u_apb_regs.committed_config[6]$_SDFFE_PN0P_/CLK, mean register arrival SS 295.2 ps, TT 227.3 ps, FF 188.9 ps

Each level's constraints were read back in plain OpenSTA at SS with the
hand-off netlist and parasitics (``flow/scripts/handoff_read.tcl``), where
``check_setup -verbose`` reported nothing. The same session on the committed
constraints, which source the sign-off helper, gave the second column:

=========================== ================ ================
Level, mode, check          Hand-off         Committed
=========================== ================ ================
``bse_panel`` func setup    +19.5 ps         +19.0 ps
``bse_panel`` func hold     +14.5 ps         +14.5 ps
``bse_panel`` shift setup   +3958.0 ps       +3957.5 ps
``bse_panel`` shift hold    +14.5 ps         +14.5 ps
``bse_top`` func setup      +3.7 ps          +3.5 ps
``bse_top`` func hold       +15.4 ps         +15.4 ps
``bse_top`` shift setup     +419.5 ps        +419.3 ps
``bse_top`` shift hold      +15.4 ps         +15.4 ps
=========================== ================ ================

The committed constraints, read at SS alone, take the register nearest the
mean at SS, and the hand-off's is nearest at all three corners, hence the
0.5 ps at most. The read-back stops on constraints that still refer to the
helper. Given the committed ``bse_panel.func.sdc`` under the hand-off's
name, it ended with::

    Error: handoff_read.tcl, 21 /tmp/badhandoff/bse_panel.func.sdc refers to the sign-off helper

The top's worst setup at SS in these sessions is +3.7 ps, from ``sel_ready``
to ``sel_data[21]``, a port path whose budget counts from the reference
register. T15's own ECO report, from a session with SS and FF loaded, read
+9.7 ps. We did not find which reference register that session took.

B0 from B9 and B10
------------------

``make handoff REVISION=B0 THREADS=2`` ran in M4's clone on the B0
databases of runs B9 and B10 (1043d16's B0 stage), beside other runs. It
wrote the same fourteen files a level as A0's, and the constraints of each
mode end with the B0 rules. Plain OpenSTA read them back at SS:

=========================== ================
Level, mode, check          Hand-off
=========================== ================
``bse_panel`` func setup    +9.5 ps
``bse_panel`` func hold     +4.4 ps
``bse_panel`` shift setup   +3920.8 ps
``bse_panel`` shift hold    +4.4 ps
``bse_top`` func setup      +7.1 ps
``bse_top`` func hold       +9.7 ps
``bse_top`` shift setup     +332.3 ps
``bse_top`` shift hold      +9.7 ps
=========================== ================

These equal the B0 stage's own figures at SS (runs/b0_eco.rst). The B0
databases miss the B0 rule of 110 ps data-net slew by one to three nets a
level, so these views are of a B0 that is not signed off.

Not done
--------

* The B0 views were not read with the committed constraints beside them,
  as A0's were.
* The hand-off parasitics are the flow's extraction. Sign-off extracts again,
  and the two were not compared.
* The top's own views were written and read by OpenSTA and Yosys, but no
  parent times them, so they were not compared with flat timing.

M7: A0 of the present RTL
-------------------------

``make handoff REVISION=A0 THREADS=2`` in M7's clone, on M7's ECO databases
(RTL of 475b250), beside the top's sign-off run S24. It wrote every file of
both levels and ``SHA256SUMS``. Plain OpenSTA read the hand-off constraints
and views back at SS:

=========================== ================
Level, mode, check          Hand-off
=========================== ================
``bse_panel`` func setup    +17.2 ps
``bse_panel`` func hold     +14.6 ps
``bse_panel`` shift setup   +4573.2 ps
``bse_panel`` shift hold    +14.6 ps
``bse_top`` func setup      +14.3 ps
``bse_top`` func hold       +14.5 ps
``bse_top`` shift setup     +340.5 ps
``bse_top`` shift hold      +14.5 ps
=========================== ================

The partition's figures are its ECO stage's at SS (+17.2 ps setup, +14.6 ps
hold). The top's setup reads 4.6 ps under its ECO stage's +18.9 ps, since
here the top is timed on the partition's hand-off views. No B0 hand-off of
the present RTL was built.

M7: B0 of the present RTL
-------------------------

``make handoff REVISION=B0 THREADS=2`` on B21's partition database (named
by ``HANDOFF_DATABASE``'s default, which the level's build folder linked to
B21's folder, and ``HANDOFF_GDS.B0.bse_panel`` naming its GDS) and on B22's
top database, beside the top's B0 sign-off run S27. It wrote every file of
both levels and ``SHA256SUMS`` (28 files). Plain OpenSTA read the hand-off
constraints, with the B0 rules after them, and the views back at SS:

=========================== ================
Level, mode, check          Hand-off
=========================== ================
``bse_panel`` func setup    +6.6 ps
``bse_panel`` func hold     +10.6 ps
``bse_panel`` shift setup   +4570.1 ps
``bse_panel`` shift hold    +10.6 ps
``bse_top`` func setup      +24.2 ps
``bse_top`` func hold       +13.3 ps
``bse_top`` shift setup     +339.9 ps
``bse_top`` shift hold      +13.3 ps
=========================== ================

The hold figures equal the B0 databases' stage figures at SS (+10.6 ps and
+13.3 ps). The partition's setup reads 4.3 ps under its stage's +10.9 ps and
0.8 ps under sign-off's +7.4 ps (S26); the path behind the hand-off's figure
was not printed or read. The top's reads 5.5 ps under its stage's
+29.7 ps, since here it is timed on the partition's hand-off views.
