Spares of the square-slot derivative
====================================

Release 3.0 is laid out in ``build/square`` (``flow/square.mk``) with spare clusters of release 1.2's content, created
by ``flow/square/spares.tcl`` after global placement and scan stitching. The derivative places its clusters by clock
branch (unit gates, the ungated ``core_clk`` branch and the ``transport_clk`` tree) and adds pools where the control
registers are. Figures are from the routed layout (``build/square/results/6_final.def`` and ``6_final.v``) unless a
line says otherwise.

Sizing
------

The pools are sized from release 1.3's cone as mapped on release 1.2. Its first synthesis variant took 21 AO32, 19
inverters, 10 OAI22, 8 AND2, 7 NOR2, 4 AO21 and 3 NAND2 with 10 new registers. A cluster holds one OAI22, so the cone
needs 10 clusters within reach of its registers. In the derivative's placement 381 control registers lie within
20 um of the cone's seven base registers, and 252 of them belong to the frame parser. That is one cluster for every
38 control registers, rounded to one for every 32 in a tile's pool, and one spare flip-flop for every 25 control
registers of a branch (10 flip-flops against 252), with at least 6 a branch. A control register is one of a bus of at
most 8 bits. The row write and slot select of the frame store get 10 flip-flops of the core branch within reach,
the register count of the cone.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - clusters in a tile's pool
     - control registers of the 16 um tile / 32, rounded
   * - spare flip-flops of a branch
     - control registers of the branch / 25, rounded up, at least 6
   * - core flip-flops within 20 um of the row write and slot select
     - at least 10
   * - clusters packed at the frame parser's status and header fields
     - 8, 3 um apart, both flip-flops on the parser's gate
   * - spare share
     - at most 6% of the block's cells and 4% of its cell area

Check of the routed layout
--------------------------

Placement logged 138 clusters: 40 on the lattice, 53 in control pools, 8 packed at the frame parser's fix area and
37 for the row write and for registers out of reach. The routed layout keeps all of them, with none used::

  SPARE_CELLS PASS 138 clusters, 2208 spares, 0 used, 552 ties, cells 5.40% (2760 of 51149), area 3.99% (299.8 um2
  of 7519.0 um2), worst reach 16.6 um, free spares 16.6 um, limit 20.0 um, 10 branches, at least 8 flops a branch,
  branch reach 16.7 um
  fix area gather control: 12 spare flops of core_clk within 20.0 um of its 15 registers, at least 10

The area share stands at its bound of 4%. The first spare set, without the packed clusters, had 126 clusters, 4.95%
of cells and 3.65% of area.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Control registers
     - Spare flip-flops
     - Clusters
     - Worst reach to a flip-flop of the branch (um)
   * - ``core_clk``
     - 516
     - 103
     - 17
     - 11
     - 14.1
   * - ``transport_clk``
     - 591
     - 31
     - 9
     - 6
     - 16.1
   * - ``allocation_lane[0]``
     - 1,114
     - 203
     - 29
     - 23
     - 15.1
   * - ``allocation_lane[1]``
     - 1,114
     - 203
     - 25
     - 21
     - 16.3
   * - ``config_loader``
     - 239
     - 37
     - 10
     - 10
     - 16.0
   * - ``exponent_decoder``
     - 250
     - 177
     - 16
     - 13
     - 12.7
   * - ``frame_parser``
     - 1,038
     - 642
     - 67
     - 45
     - 15.8
   * - ``inverse_transform``
     - 3,026
     - 217
     - 63
     - 35
     - 16.1
   * - ``mantissa_dequantizer``
     - 892
     - 196
     - 32
     - 24
     - 16.7
   * - ``pcm_output``
     - 336
     - 20
     - 8
     - 6
     - 13.8

Control register counts are from the placement log, the others from the check.

Dry runs
--------

Both changes were mapped by ``scripts/spare_eco.py --dry-run`` onto the free spares of the routed layout, with spare
flip-flops on the ``core_clk`` and ``transport_clk`` branches allowed. The reach bound is 20 um in x plus y between
cell centres, for every new connection.

Release 1.3's cone (``build/dialnorm_hold/cone_patch.json``) was written against release 1.2's routed netlist. Its
registers keep their names in the derivative, but its gates do not, so every gate that the patch names is given a
place in the derivative (``--anchor`` with release 1.2's netlist). Both netlists are simulated on the same random
register and port values, as ``scripts/eco_patch.py`` does, and the rules are taken in this order:

#. A register of the patch stands at the derivative's register of the same name. A register that the cone only
   reads is tapped at the pin nearest the centroid of any net of the derivative that carries its value, its own or
   a buffered copy, since a new branch can leave the net there. A complement is not taken.
#. A gate whose output has the same function as nets of the derivative, or the complement, stands at the driver or
   load of those nets that is nearest the centroid of the cone's registers. For a gate that the patch rewires, only
   drivers count. This covers the buffered core reset (916 loads in release 1.2) and the buffered ``service`` net
   behind ``rebuffer1106`` (62 loads), which a change would tap next to the cone.
#. A rewired gate with no match stands at the register that it feeds alone.
#. A gate with no match at the head of a tree of more than 32 loads stands at the centroid.
#. Any other gate stands at the register nearest the centroid among those within four cells of it in release 1.2's
   netlist.

The cone's registers are the base registers that it reads and the registers that its rewired gates feed: the five
``dialnorm`` bits, ``final_frame_fields``, ``service`` and ``st_data[19]`` to ``st_data[23]`` of the frame parser.
Their centroid is (82.7, 95.3) um on the layout of release 3.0. Rules 4 and 5 were not needed.

In attempt 4 the gates and read registers stand as follows (from the centroid, in um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Rule
     - Stands at
     - From the centroid (um)
   * - ``u_frame_parser.dialnorm[2]$_SDFFE_PP0P_``
     - nearest pin of its value
     - ``_49604_``
     - 1.5
   * - ``u_frame_parser.dialnorm[3]$_SDFFE_PP0P_``
     - nearest pin of its value
     - ``_50828_``
     - 0.5
   * - ``u_frame_parser.dialnorm[4]$_SDFFE_PP0P_``
     - nearest pin of its value
     - ``_50800_``
     - 0.2
   * - ``u_frame_parser.final_frame_fields$_SDFFE_PP0P_``
     - nearest pin of its value
     - ``_50818_``
     - 2.2
   * - ``u_frame_parser.service$_SDFFE_PP0P_``
     - nearest pin of its value
     - ``_49602_``
     - 1.2
   * - ``_46486_``
     - same function
     - ``_50799_``
     - 2.3
   * - ``_46498_``
     - same function
     - ``_50811_``
     - 0.6
   * - ``_46499_``
     - register it feeds
     - ``u_frame_parser.st_data[19]$_SDFFE_PP0P_``
     - 5.9
   * - ``_46500_``
     - same function
     - ``_50811_``
     - 0.6
   * - ``_46501_``
     - register it feeds
     - ``u_frame_parser.st_data[20]$_SDFFE_PP0P_``
     - 6.6
   * - ``_46502_``
     - same function
     - ``_50811_``
     - 0.6
   * - ``_46503_``
     - register it feeds
     - ``u_frame_parser.st_data[21]$_SDFFE_PP0P_``
     - 6.5
   * - ``_46504_``
     - same function
     - ``_49603_``
     - 0.9
   * - ``_46505_``
     - register it feeds
     - ``u_frame_parser.st_data[22]$_SDFFE_PP0P_``
     - 5.6
   * - ``_46506_``
     - same function
     - ``_50800_``
     - 0.2
   * - ``_46507_``
     - register it feeds
     - ``u_frame_parser.st_data[23]$_SDFFE_PP0P_``
     - 7.5
   * - ``rebuffer1106``
     - same function
     - ``_46500_``
     - 0.6
   * - ``rebuffer1985``
     - same function
     - ``_50828_``
     - 0.5

The row-write fix (``tests/spares/row_write_fix.json``) adds a register ``write_valid_late`` that takes
``write_valid`` a cycle later on the core branch, and an AND2 that rewires pin B of the frame buffer's chip-enable
NAND2 (``_44535_``) to ``_44534_/Y`` and not ``write_valid_late``. The chip enable thus stays on for the cycle after
a row write. Every cell that it names is in the routed netlist under the same name and master, so it needs no
anchor. Its new register has no reset, and it follows ``write_valid``, which is held at 0 while the core reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares used
     - Longest connection (um)
     - Over 20 um
     - Within the bound
   * - release 1.3's cone
     - 10 SDFHx1 on ``u_gate_frame_parser``, 32 AO32, 17 INV, 7 NOR2, 6 NAND2, 5 AND2
     - 19.6
     - 0 of 228
     - yes
   * - row-write fix
     - 1 SDFHx1 on ``core_clk`` (``spare_44_flop_1``), 1 INV, 1 AND2, all of cluster 44
     - 6.3
     - 0 of 5
     - yes

Attempts
--------

The cone fitted at the fourth attempt. Each changed one thing, for the cause that the one before showed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares
     - Places of the patch's gates and read registers
     - Longest (um)
     - Over 20 um
   * - 1
     - 126 clusters
     - each gate at the mean place of the registers within four cells of it in release 1.2
     - 50.2
     - 38 of 233
   * - 2
     - 126 clusters
     - gates at the nearest cell of a net of the same function (rules above), read registers at themselves
     - 42.7
     - 20 of 233
   * - 3
     - 126 clusters
     - as 2, and each read register tapped at the nearest pin of a net with its value
     - 33.1
     - 9 of 238
   * - 4
     - 138 clusters, 8 packed at the parser's status and header fields
     - as 3
     - 19.6
     - 0 of 228

Attempt 1 measured its stand-ins rather than the spares: ``rebuffer1985``, a buffer of the core reset, stood near the
reset synchronizer 60 um away. In attempt 2, 13 of the 20 long connections ran between spares and 7 from a register
or tap, the worst from ``service``, which the placer put 20 um from the other registers of the cone while buffered
copies of its value run past them. Attempt 3 taps those copies, as a new branch would, and leaves the connections
between spares: the cone's AO32 spread over 11 clusters up to 24 um from the centroid of its registers, two of them
44 um apart, since only two clusters stood within 10 um of it. Attempt 4 adds the packed clusters to the spare script
(``flow/square/spares.tcl``) and is the layout of release 3.0. A complement of a read register's value would have
given 13.6 um in attempt 4, but it needs an inverter more, so it is not taken.

The routed layout with the packed clusters is run square 4 of ``runs/square_closure.rst``.

Checks
------

Without ``--anchor`` the script behaves as before. Release 1.3's mapping, rerun by its command from
``eco/dialnorm_hold.mk`` into a scratch folder, gave a ``mapping.rst`` and a ``spare_patch.tcl`` identical to those in
``build/dialnorm_hold`` (variant 0 of 5, longest 115.8 um, 182 of 227 over). Both dry runs gave identical
``mapping.rst`` files under Python 3.11 and 3.13.

``--max-reach`` makes the script exit 1 when a connection is longer than the value. With 5 um the row-write fix
fails::

  spare mapping: longest connection 6.6 um, 0 of 5 over 20 um
  spare mapping: fits the reach bound
  spare mapping: 2 connections longer than 5 um

The make rule runs both dry runs with 20 um. On the first spare set (attempt 3) it stopped on the cone::

  spare mapping: longest connection 33.1 um, 9 of 238 over 20 um
  spare mapping: does not fit the reach bound
  spare mapping: 9 connections longer than 20 um
  make: *** [flow/square.mk:133: square_spare_dry_run] Error 1

The timing of either change was not estimated.

Commands
--------

From the top of the repository, with ``$(SYNTHESIZE_CONE)`` the cone synthesis command of ``tools/eco.mk``::

  python3 scripts/spare_cells.py --plan square --platform build/square/platform/platform.tcl \
      build/square/results/6_final.def
  make square_spare_dry_run

The rule runs, for the cone, the following (the row-write fix takes ``--patch tests/spares/row_write_fix.json
--prefix eco_row`` and no anchor)::

  python3 scripts/spare_eco.py --dry-run --max-reach 20 --old build/square/results/6_final.v \
      --def build/square/results/6_final.def --platform build/square/platform/platform.tcl \
      --command "$(SYNTHESIZE_CONE)" --patch build/dialnorm_hold/cone_patch.json --prefix eco_hold \
      --anchor build/spares/results/6_final.v --anchor-platform build/spares/platform/platform.tcl \
      --work build/square/spare_dry_run/cone --report build/square/spare_dry_run/cone/mapping.rst
