Run R9: release run of 1.2 at the commit that holds its record
==============================================================

R9 is ``make signoff`` from a fresh clean checkout of commit 36c6b69, with an
empty build folder, on 4 threads up to placement and 8 after. 36c6b69 is the
design of 3514f41 with R8's record in ``runs/signoff.csv``: the commits
between them change only documents and run records. R8 wrote its record
with ``SIGNOFF_RECORD=1`` and compared none, and a plain ``make signoff`` of
3514f41 fails the record check against release 1.1's figures (run D5), so
R9 is the release run that compares the record. It ran on the machine of D5,
beside D5's first checkout's sign-off for its first 40 minutes.

The layout reached the GDS in 1 hour 35 minutes, and the sign-off command
and the own checks took 40 minutes more. Its final database, written as DEF,
has the SHA-256 of D5's two checkouts (``511cbdb35e968a4e...``), and its
netlist theirs (``036f7b69c3e15702...``). The flow's log gives each stage
database the same leading SHA-1 digits as in D5, from synthesis
(``cb839fcb7457e80b6d89``) to detailed route (``da4a399f1ad847ffe6c6``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 2320 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS coot_hzp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   14 passed, 0 failed

Every own check passed: clock report, scan flush and its fault test, reset
X-check and its fault test, floorplan check, Vt mix and its fault test,
power ratios and their fault test, views, and the integration trial and its
fault test.

Every figure of R8's record (``r8_release.rst``) came out the same, the
record compared within its bars, 32 of 32 items. The figures read from R9's
report and logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
   * - worst setup, SS (ps)
     - +21.4 (``tile_tvalid`` into ``u_tile_rx.tile_tready_reg``)
   * - worst hold, SS and FF (ps)
     - +3.2 (a scan hop into ``u_writer.g_slot[3].data[47]_reg``), +4.5
       (``tile_tdata[332]``)
   * - worst slew (ns)
     - 0.2936 at SS, 0.206 at TT, 0.1902 at FF
   * - worst port register against the mean at SS (ps)
     - 43.2 (``u_axi_tracker.b_in_error_reg``, mean 359.1)
   * - clock-pin slew at TT (ps)
     - 41.6
   * - static IR drop, VDD / VSS
     - 0.72% / 0.80%
   * - wire (um), routed signal nets
     - 534,220, 95,412
   * - standard-cell power: full (mW), idle, quarter
     - 15.03, 5.7%, 31.3%
   * - total power on the workload (mW)
     - 24.86
   * - SLVT share of cells, flops behind a clock gate
     - 0.50%, 99.41%
   * - coverage, lines and branches; mutants
     - 99.79%, 99.46%; 29 of 30 and 19 of 20

After the layout, ``signoff run signoff/coot_hzp.toml --release`` in the
same checkout, beside the sign-off of ``make signoff``, judged the release
bars and compared the record in 39 minutes:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS coot_hzp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views and the integration trial were rebuilt by R9 from its final
database.
