Own sign-off checks
===================

The sign-off command signs off each level of PMEM on its own: the bank partition ``pmem_bank`` and the top ``pmem``, which places it eight times as ``u_bank0`` to ``u_bank7``. A few of the specification's targets span both levels or are not measured by the command, so we check them with scripts of our own. They read only the folders that ``signoff run`` writes for each level (``layout/final.v``, ``layout/final.def``, ``parasitics/CORNER.spef`` and ``report.json``) and the constraint files, and change nothing but their own row in a pending list. The spare check is the exception, since it compares each level's final layout with its placement stage in the build folder (Spare cells, below).

Running them
------------

``make own-checks`` runs every check and goes on past a failure. A summary at the end holds the outcome of each check to ``signoff/pending`` (Pending list, below). Each check is also a target of its own. The inputs are make variables, and the sign-off folders default to those of ``make signoff``. To try the checks on other runs, name them on the command line::

    make own-checks TOP_SIGNOFF=build/signoff/pmem.full BANK_SIGNOFF=build/signoff/pmem_bank.rec

================  =================================================  ==============================================
variable          default                                            meaning
================  =================================================  ==============================================
TOP_SIGNOFF       ``build/signoff/pmem``                             sign-off folder of the top
BANK_SIGNOFF      ``build/signoff/pmem_bank``                        sign-off folder of the partition
BANK_LEF          ``build/pmem_bank/final/views/pmem_bank.lef``      abstract of the partition that the top placed
CHECK_TIMEOUT     1200                                               seconds allowed for each timing session
PENDING           ``build/checks/pending``                           pending list that a check run on its own writes
================  =================================================  ==============================================

The timing checks run batch sessions of the place-and-route tool (tools/README.rst) on 4 threads. A flat session of both levels takes about 10 s and 1 GB. Logs, tables and path reports go to ``build/checks``.

Each check prints its figure and exits with one of three codes. On a pass it removes its row from the pending list. On a miss it writes the row, with the figure and the folders it read. A check that can't run (a missing file, a report it can't read, a session that fails or runs out of time) writes a row that says so and fails as well, so nothing passes unmeasured. A check run alone, as its own target or as a script, writes to ``build/checks/pending`` (or the file that ``PENDING`` names), and so do the scan shift and four-state runs. Under ``make own-checks`` and ``make signoff`` the checks write to a list of the run's own instead. Unless ``PENDING`` names it, no check writes to ``signoff/pending``, which is kept by hand.

======  ================================================================
status  meaning
======  ================================================================
0       the target is met, or not applicable (clock-path slew only)
1       the target is missed
2       the check could not run
======  ================================================================

Pending list
~~~~~~~~~~~~

A check that fails stays open as long as ``signoff/pending`` has a row under its key (a key without a colon, such as ``model_compare``) with its figure and cause. The summary that ends ``make own-checks`` compares each outcome with that list, the same way the sign-off command treats its own rows:

=================  ==================  ============================================
outcome            row in the list     summary
=================  ==================  ============================================
pass               none                ``PASS``
pass               present             ``FAIL``, since the row is stale
fail               present             ``OPEN``, printed with the row
fail               none                ``FAIL``, with the row that the check wrote
=================  ==================  ============================================

A row under a key without a colon that belongs to no own check fails too, because nothing could ever clear it. The last line is ``OWN CHECKS PASS``, ``OPEN`` or ``FAIL``, and only ``FAIL`` fails the target. The run's own list and the summary are in ``build/checks/own_checks``. To put a new failure on the list, we copy its row from the run's list into ``signoff/pending`` and give the cause.

``make signoff`` runs the same summary over all of its own checks in ``build/checks/signoff``: the eight below, the scan shift simulations (keys ``scan_shift_pmem_bank`` and ``scan_shift_pmem``), the four-state run (``four_state``) and the model comparison (``model_compare``, Integration notes, section Models against the flat layout). The model comparison and the spare check write no row of their own, so their rows in ``signoff/pending`` are written by hand. A failure that the list names leaves ``make signoff`` at status 0 with ``OWN CHECKS OPEN``, as a level that ends ``SIGNOFF OPEN`` does, and the design is signed off only where both levels and the own checks say ``PASS``.

The checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - pending key
     - measures
     - limit (the specification's)
   * - ``check-flat-timing``
     - ``flat_timing``
     - setup and hold across both levels, and the partition budgets of each placement
     - slack at least 0, every budget met
   * - ``check-slvt``
     - ``slvt_share``
     - share of SLVT cells among standard cells
     - at most 35% at each level
   * - ``check-channels``
     - ``channel_width``
     - channels between neighbouring partitions
     - at most 10 um
   * - ``check-utilization``
     - ``start_utilization``
     - starting utilization of the partition
     - 53%, within 1 point
   * - ``check-clock-slew``
     - ``clock_slew``
     - slew at every clock-tree pin, where the constraints limit it
     - the constraints' own limit
   * - ``check-ir-sum``
     - ``ir_drop_sum``
     - static IR drop of both levels added, per rail
     - at most 2.5% per rail
   * - ``check-clock-balance``
     - ``clock_balance``
     - mean clock arrival of each column's partition registers against that of its top registers
     - within 10 ps in ``func`` at SS and FF, the balance that the top's clock tree is built for
   * - ``spare-check``
     - ``spare_cells``
     - spare cell clusters of each level: area share, reach from every logic cell, spares unchanged since placement
     - share 1.75% to 2.25% of the standard-cell area, every logic cell within 30 um of a complete cluster, no spare changed since placement

Flat timing
~~~~~~~~~~~

We read the top's and the partition's final netlists, link ``pmem``, and read the top's SPEF and then the partition's SPEF once under each of its eight instances (``read_spef -path u_bank3``). Each mode of ``signoff/pmem.toml`` is timed at SS, TT and FF, one mode and corner to a session, because a session can't read a constraint file twice once port delays carry a reference pin. The libraries are the kit's RVT, LVT and SLVT cells at that corner and the typical view of ``fakeram_256x64``.

The top's constraints are the hand-off files of each mode (``build/handoff/pmem/pmem.MODE.sdc``), which the timer wrote back out from the top's final layout with its own reference register for the port budgets, the register that the top's own sign-off counts from. The committed files would pick, in a flat session, a register near the mean over every register of the design, the partitions' included, and in top run 11 that one lay 8.6 ps from the top's (Integration notes, section Models against the flat layout). ``make check-flat-timing FLAT_TOP_SDC=`` reads the committed files instead. ``free_test_controls`` and ``writing_timing_views`` stay unset, and the clocks are propagated. The 5% derate for on-chip variation and the 10% on the SRAM come from the files themselves, as at sign-off, and the check fails if a file sets no 5% derate early and late.

For each mode and corner the check prints worst slack, TNS and the number of failing endpoints for setup and hold, and sorts the failing endpoints by where their worst path starts and ends (top port, top register or partition). It also fails if a register gets no clock or if a driver with loads has no parasitics, because either would leave paths untimed.

Unused spare registers are the exception. Their clock pin is on their cluster's tie net (``spare_<n>_low``), so the check leaves out every register whose clock pin is on a net of that name, and prints how many it left out at each mode and corner. In the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26) that is 636 everywhere, 63 in each of the eight placements and 132 at the top. A spare register that a fix connects to the clock is timed again, and it counts among the registers of its placement or of the top. The exclusion goes by the net's name alone, so a working register whose clock pin lands on a tie net by mistake would be left out and counted like a spare, not timed. The self-test shows both sides of the rule on a small layout (Self-test, below).

The check prints the mean arrival of the top's registers and of each placement at each corner, so the balance between the levels can be read off directly.

``make flat-paths`` is no check of ``make signoff``. It reads the same folders and hand-off constraints in functional mode at SS and FF and prints the worst setup and hold path from and to one register (``FLAT_PATHS_REGISTER``, by default ``u_core_reset.rst_sync_n$_DFF_P_``, the core reset synchronizer's output, which masks the transfer outputs and resets every top register), with the full paths in ``build/checks/flat_paths/``. It fails when the register has no timed path of one of the four kinds, as it does for an unused spare register (``spare_56_dffhqn_1``).

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's own sign-off assumed the port budgets of its constraint files. We take them from those files as the timer reads them (``write_sdc`` of a session with the partition alone, in the mode of the same name) and hold each of the eight placements to them, as doc/constraints.rst (Flat timing) describes. Times at a partition pin count from the mean clock arrival over that placement's registers, midway between early and late and without the macros, at the same corner.

.. list-table::
   :header-rows: 1

   * - check
     - figure at the pin
     - must be
   * - input late
     - latest arrival, less the mean
     - at most the input delay ``-max``
   * - input early
     - earliest arrival, less the mean
     - at least the input delay ``-min``
   * - output setup
     - required time, less the mean
     - at least the period, less the output delay ``-max`` and the setup uncertainty
   * - output hold
     - hold requirement, less the mean
     - at most the hold uncertainty, less the output delay ``-min``

With the partition's functional budgets this means at most 600 ps after the mean on the inputs (400 ps on ``rst_n``, 700 ps on the scan and test pins), and an inside share of at least 370 ps on the outputs (270 ps on ``scan_out``). The flat required times hold the uncertainty already, so it counts once. A placement that misses a budget fails the check even where the whole path passes, because the partition's sign-off relied on it. Pins that carry no timing in a mode, such as the tied ``bank_id`` and the test controls held by case analysis, are listed and not judged. A pin that is timed but has no budget fails the check.

SLVT share
~~~~~~~~~~

From each level's final DEF we count the standard cells by threshold voltage, from the suffix of the master (``_SL``, ``_L``, ``_R``). Physical-only cells (``DECAP``, ``FILLER`` and ``TAPCELL`` masters) and macros (``fakeram_256x64`` in the partition, ``pmem_bank`` at the top) are left out, and the count of each is printed. The limit is on the share of cells. The share of cell area is printed beside it.

Channels
~~~~~~~~

The partitions' outlines come from their placement in the top's DEF and the size in the partition's abstract, which must match the die of the signed-off partition. Two partitions are neighbours when they face each other over some length with no partition between them, and the gap between them is measured across that length. A gap that holds rows of the top is a placement region, such as the crossbar band between the two rows of banks, and it is printed but not held to the limit. Every other gap is a channel.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The floorplan sizes the partition for 53% starting utilization: the area of the synthesized standard cells after the scan swap, plus the four SRAMs, over the core area (doc/specification.rst, Floorplan). We take the synthesized netlist that ``signoff/pmem_bank.toml`` names, after making sure by its hash in ``report.json`` that it is the one the signed-off layout came from. Each ``DFFHQN`` counts as its ``SDFH`` scan twin, except flops that match ``SCAN_EXCLUDE`` in flow/pmem_bank/config.mk. The core is the extent of the rows of the final DEF, and the die must be a rectangle.

The outline moves in steps of 0.432 um across and 0.27 um up, about 0.25 and 0.15 points of utilization, and the netlist changes a little with every synthesis. We therefore accept 52% to 54%. A larger miss means that the outline should be resized.

Clock-path slew
~~~~~~~~~~~~~~~

The specification asks us to measure clock-path slew ourselves wherever the constraints limit it with ``set_max_transition -clock_path``. The check looks for ``set_max_transition`` in every mode's constraint files of both levels, and in the project files that they source. Where there is none, it prints for that level and mode that the check is not applicable, which is not a measured pass. Every file of both levels now sets 90 ps on all clocks (Timing constraints, section Clock transition).

Where a file does, the check times that mode at every corner (the top flat, as above, and the partition alone) and records each limit as the file sets it. A limit on a clock without ``-data_path`` holds on its clock path too. It then reads the slew at every pin that the clock reaches from its source up to the register clock pins, that is buffers, gates, muxes and clock pins, and fails if any pin is over the limit.

In the clean build of commit 7c69beb it failed at one pin of each placement, the output of the partition's SRAM clock buffer ``u_ram_p0b_u_macro_clock_buffer`` (93.6 ps at func and shift SS against 90 ps), once the final timing read sign-off's extraction. The timing ECO now gives such a driver a stronger buffer, and in release 1.1 (commit 7863b31) the check passes with 77.9 ps at worst, at the top's func SS, and 75.0 ps in the partition.

IR drop of both levels
~~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the specification's 2.5% per rail is shared out as 2.0% at the top and 0.5% in the partition, and each level's sign-off checks its own share. This check reads ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check in both ``report.json`` files, adds them rail by rail and holds the sum to 2.5%. Both levels must report the same rails.

Clock balance
~~~~~~~~~~~~~

The top's clock tree feeds each column from a tap of its own, which serves the clock pins of the column's two partitions and the top's registers in that column, and the tree is built to give both the same mean arrival (doc/specification.rst, Clock tree). The port budgets of both levels count from that mean. The sign-off command's clock latency and skew see the registers of one level at a time, so they can't show how the partitions are clocked against the top.

scripts/clock_report.tcl loads both levels as the flat timing check does, one mode and corner to a session, and reads the clock arrival at every register and SRAM clock pin. It takes the rise arrival, because every register and SRAM of both levels captures on the rising edge, late and early as the timer gives them with the 5% derates of the constraint files.

The columns come from the top's DEF. Partitions that overlap across share a column, so column c holds ``u_bank<c>`` and ``u_bank<c+4>``. A column spans the edges of its partitions plus half the channel on each side, and a top register belongs to the column whose span holds the middle of its cell. The command decoder, the APB registers and the synchronizers at the west end of the band lie west of the first partition and count with column 0. The few top registers east of the last partition count with column 3. The report prints how many registers each end holds.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - judged
   * - partition registers
     - the register clock pins inside the column's two partitions, and in the TSV also each placement on its own
     - yes
   * - top registers
     - the clock pins of the top's ``clk`` registers in the column
     - yes
   * - partition SRAMs
     - the SRAM clock pins of the column's two partitions
     - no
   * - partition clock pins
     - each partition's ``clk``, read at the cells that it drives inside the partition, because the timer gives a hierarchical pin no arrival where it drives several cells
     - no
   * - ``pclk`` registers
     - the top's APB registers, reported apart from the columns
     - no

Unused spare registers are left out and counted as in the flat timing check, and the count is printed with the table (636 at every mode and corner in the build of af41303). A spare register that a fix has clocked counts with the top registers of its column, or with its partition, like any other register.

Each group gets its count and the minimum, mean and maximum of the late and of the early arrival, with its skew (maximum less minimum). Each mode and corner also gets a summary line with the largest difference of column means (partition registers less top registers) and the spread of the column means at each level.

The check fails when, in ``func`` at SS or FF, the mean late arrival of a column's partition registers and that of its top registers differ by more than 10 ps, or their mean early arrivals do. Holding both also holds the mean midway between them, from which the port budgets count. TT and the shift mode are reported and not judged. The check can't run, and fails, when a session fails or runs out of time, a driver on a clock path has no parasitics, a register clock pin has no arrival, a column has no registers of one level, a partition clock pin has no arrival, or a row of a session's table can't be read.

=====================  ==============================================================================
file                   contents
=====================  ==============================================================================
``clock_balance.txt``  the table that the check prints
``clock_balance.tsv``  one row per mode, corner, clock, column, group and kind (``register``, ``sram``, and ``clock_pin`` for the partition clock pins)
``MODE_CORNER.tsv``    the rows of each session, beside its ``.log``
=====================  ==============================================================================

The files are in ``build/checks/clock_balance``. Each session takes 15 to 20 s and about 1 GB on 2 threads, so the six take about two minutes.

On top run 10 with bank run 5 the check fails in every column, because the partition registers are clocked ahead of the top registers of their column (difference of means, partition less top):

======  =========  ==========  =========  ==========
column  SS late    SS early    FF late    FF early
======  =========  ==========  =========  ==========
0       -53.4 ps   -49.7 ps    -43.0 ps   -38.8 ps
1       -45.5 ps   -43.3 ps    -23.2 ps   -22.1 ps
2       -56.2 ps   -52.3 ps    -32.3 ps   -29.9 ps
3       -52.3 ps   -48.2 ps    -31.5 ps   -28.8 ps
======  =========  ==========  =========  ==========

At SS the late column means spread by 13.1 ps among the partitions and by 5.3 ps among the top registers. The partitions' clock pins see 331 to 342 ps (late, SS), and their registers about 240 ps later on average. doc/constraints.rst (What has been checked) gives the cause of the difference.

On top run 11 with bank run 6, after the clock of our own (runs/pmem_11.rst), it passes in the clean sign-off run of commit f59d741: the largest difference is -7.0 ps at func SS and -2.5 ps at func FF, both in column 0.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for fixes in the metal layers alone (PMEM specification, Floorplan, Spare cells). ``make spare-check`` runs ``scripts/spare_check.py`` on the partition and on the delivered top (``spare-check-pmem_bank`` and ``spare-check-$(DELIVERED_TOP)``, with ``DELIVERED_TOP`` set in the Makefile). It reads the level's final DEF and the DEF of its placement stage from the build folder (``build/LEVEL/final/final.def`` and ``build/LEVEL/place/place.def``, or ``SPARE_DEF_LEVEL`` and ``SPARE_START_LEVEL`` on the command line), the kit's LEF files and, at the top, the partition's abstract. A level made by a metal-only ECO keeps the placement of the level it started from, so ``spare-check-pmem_eco2`` reads ``build/pmem_eco2/final/final.def`` against the top's placement stage, with the top's flow configuration and LEF files.

The check reads the connections of every spare from the DEF's nets. An unused spare has every input on its cluster's tie net (``spare_<n>_low``) and every output open, and the tie cell drives that net alone. Any other connection, an input left open included, makes the spare used. The report lists each used spare with its master and the net on each pin, and counts the used spares by kind, as here in the self-test's case ``use``::

    used spares             1 (nand2 1)

    Used spares (1)
      spare_1_nand2_1 NAND2x1_ASAP7_75t_L: A=chain_32 B=chain_32 Y=eco_spare_1_nand2_1

A cluster ``spare_<n>`` is complete when it holds every cell that ``SPARE_CELLS`` and ``SPARE_TIE`` name in the level's flow configuration, each with that master, fixed and unused. Share and reach count complete clusters alone, so they tell how much is left for the next fix. A used spare counts as a logic cell for the reach. The limits are set in scripts/spares.mk:

================  ======================================================================================
item              fails when
================  ======================================================================================
share             the complete clusters' area is outside 1.75% to 2.25% of the level's standard-cell area, every spare included and fill, decap, taps and macros left out
reach             a logic cell lies more than 30 um (Manhattan, cell centre to cluster centre) from a complete cluster, or no cluster is complete
unchanged         a spare of the placement stage is missing, has another master or placement status, or has moved or turned since, or a spare was added
================  ======================================================================================

The check writes the level's spare list, ``build/checks/spares/LEVEL_spares.csv``, which the hand-off copies. It has a row for each spare with its name, master, placement origin in um and orientation, ``yes`` or ``no`` in the column ``used``, and for a used spare the nets on its pins in the column ``pins`` (as in the report). The list is removed before the check starts, so a check that can't run leaves none. A DEF without a NETS section, or with a net statement that the check can't read, stops it with status 2. Unlike the checks above, it writes no row in a pending list.

In the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26) both levels pass:

=========  ==========  ===========  =======  ===========  ==============
level      clusters    spare cells  share    worst reach  spares changed
=========  ==========  ===========  =======  ===========  ==============
pmem_bank  63 of 63    441          2.103%   10.88 um     0 of 441
pmem       132 of 132  924          2.029%   17.47 um     0 of 924
=========  ==========  ===========  =======  ===========  ==============

The farthest cell is a hold buffer at the north end of the partition's middle column (``hold3785``) and a buffer in the band at the top (``rebuffer11810``). On the 2.0 layouts in the build folder the check with used spares gives the same figures as the one before it and the same spare lists in their first five columns, with no used spare at either level.

``make images-eco2`` draws the region of the ECO from ``build/pmem_eco2/final/final.def`` into ``doc/images/pmem_eco2_region.png``, and the whole top with that region framed into ``doc/images/pmem_eco2_spares.png``. The region is the box of the spares that the ECO used and of the terminals of the nets it touched, as its own lists name them (``build/pmem_eco2/connect/spares_used.txt`` and ``nets.txt``), with a margin of 10 um. Used spares are red and labelled by cluster, the touched nets yellow and the other spares cyan. The routing of all other nets is hidden, and the other cells are drawn in dark grey.

Self-test
---------

``make own-checks-selftest`` runs every check on a bad input kept in tests/cases and succeeds only if each one fails there as expected: with the expected status, with the expected line in its output and with a row in a pending list of the self-test's own (in ``build/checks/selftest``). It also runs the summary of the pending list on four small runs in tests/cases/own_summary, each a file of keys and exit codes, the rows that the checks wrote and a pending list. It takes about 30 seconds.

============================  ====================================================================  ==========================
case                          bad input                                                             expected
============================  ====================================================================  ==========================
``flat_timing``               two placements of a three-cell partition, timed with a 20 ps clock    setup miss
``clock_slew``                the same layout with a clock-path limit of 1 ps                       slew miss
``slvt``                      a partition with two of its three cells in SLVT                       SLVT miss
``channels``                  four partitions, one channel 12 um wide                               channel miss
``utilization``               three cells in a 20 um partition                                      utilization miss
``ir_sum``                    2.1% and 0.5% on VDD                                                  VDD miss
``ir_sum/no_ir``              a report whose ``ir`` check did not run                               could not run (status 2)
``clock_balance``             two columns of partitions, the top registers four buffers behind      column miss at ``func`` SS
``clock_balance/unplaced``    the same layout, one top register missing from the DEF                could not run (status 2)
``own_summary/unlisted``      ``flat_timing`` fails and the list has no row for it                  summary fails
``own_summary/stale``         ``model_compare`` passes and the list still has its row               summary fails
``own_summary/unknown_key``   a row under ``model_comparison``, the key of no check                 summary fails
``own_summary/open``          ``model_compare`` fails and the list has its row                      ``OPEN``, status 0
``spare_by_name.sed``         copies of the flat timing and clock report scripts that leave out     two spare registers left
                              every register named ``spare_<n>_...``, run on ``flat_timing`` and    out, one top register in
                              ``clock_balance``                                                     column 1
============================  ====================================================================  ==========================

The small top layouts of ``flat_timing`` and ``clock_balance`` also hold two spare registers as a fix in the metal layers leaves them. ``spare_3_dffhqn_1`` has its clock pin on a leaf net of the clock tree and its D pin on working logic (the output of ``u_launch`` through two spare inverters in ``flat_timing``, the output of ``u_west`` in ``clock_balance``). ``spare_7_dffhqn_1`` is unused, with its clock and D pins on its cluster's tie net ``spare_7_low``.

On its own run each check must report exactly one spare register left out at every mode and corner, and must time the clocked one. Flat timing reports its path, which is the worst setup path of the case, and the clock report counts it among the two top registers of column 1. Each check then runs again with copies of its session scripts (``--scripts``) in which ``spare_by_name.sed`` has changed the rule to leave out registers by instance name instead of by clock net. There the self-test must see two spare registers left out and, in the clock report, one top register in column 1. The edit must change both scripts, or the self-test fails.

The self-test also runs ``check-ir-sum`` on its bad case and ``scan-sim-pmem_bank`` on a netlist that is not there, from the command line with no ``PENDING`` given. Each must write its row to the default list, which ``checks_dir`` moves under ``build/checks/selftest`` for the test, and leave ``signoff/pending`` byte for byte as it was. A ``signoff/pending`` that changed is put back from a copy taken at the start, and the self-test fails. Both runs failed it while ``signoff/pending`` was the default.

``make spare-check-selftest`` runs the spare check on small layouts that ``tests/cases/spares/layout.py`` writes: two clusters in one row and 231 registers between them, on one clock net and chained from output to data, checked against the good layout as their placement stage. The good layout must pass with no used spare. Each case must end with the expected status and with the expected lines in its report or spare list. It runs in CI with the other self-tests.

===============  =================================================================  ===========================================
case             bad input                                                          expected
===============  =================================================================  ===========================================
``no_register``  the register of cluster 1 left out, so that cluster is incomplete  reach miss, 65 cells over 30 um (status 1)
``moved``        the register of cluster 0 one site east of where the start has it  unchanged miss (status 1)
``use``          the NAND2 of cluster 1 with both inputs on a logic net and its     the NAND2 used with its nets in report and
                 output on a net of its own                                         list, cluster 1 incomplete, reach miss,
                                                                                    66 cells over 30 um (status 1)
``cut_short``    the DEF without its last line                                      could not run, no ``END DESIGN`` (status 2)
``bad_net``      a net whose connection names no pin                                could not run (status 2)
===============  =================================================================  ===========================================

With one of its two clusters incomplete, the small layout also misses the share in ``no_register`` and ``use``. A copy of the check that never marks a spare as used ends ``use`` with ``PASS``, so the self-test fails there.

``make power-selftest`` does the same for the power reports, the breakdown of sign-off's power (``scripts/power_breakdown.py``) and the leakage by corner (``scripts/leakage.tcl``), on small inputs in tests/cases/power_breakdown and tests/cases/leakage. A good case of each must pass. It takes about 20 seconds.

=======================================  ===========================================================  ==========================
case                                     bad input                                                    expected
=======================================  ===========================================================  ==========================
``power_breakdown/wrong_total``          instances that add up to 3.07 mW against a total of 3.50     sum miss (status 1)
``power_breakdown/no_activity``          a sign-off folder without its workload activity              could not run (status 2)
``power_breakdown/no_leakage_column``    a power table without its leakage column                     could not run (status 2)
``power_breakdown/not_a_number``         a power table with ``NaN`` in one row                        could not run (status 2)
``power_breakdown/short_row``            a power table with one row cut short                         could not run (status 2)
``leakage/unknown_cell``                 a netlist with a cell that no library holds                  ``LEAKAGE FAIL`` (status 1)
=======================================  ===========================================================  ==========================
