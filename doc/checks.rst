Design checks
=============

The sign-off command judges the finished layout of the SSTable output builder. Beside it the project keeps checks of its own for what sign-off does not measure: the scan chains in shift, unknown control outputs after reset, the utilization of the L-shaped core, the share of SLVT cells, the clock tree's insertion delay and skew, the pins of revision B0 against those of A0, the hand-off views against the layout and the specification, and the boundary paths through the timing model against flat timing.

Each check is a make target. It takes the revision (``REV``, ``a0`` by default) and a layout stage (``STAGE``, ``place`` by default), reads that stage's DEF or netlist in ``build/sstb_REV/``, prints a ``PASS`` or ``FAIL`` line for each item and exits non-zero if any item fails. A check also fails when an input is missing, when it meets a line or statement that it does not understand, and when its simulation exits with an error, writes no results or runs out of time.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``check-scan-shift``
     - ``STAGE.v``, ``scan_chains.rpt``
     - every chain shifts a pattern out after exactly its length, with its polarity
   * - ``check-reset-x``
     - the RTL, ``STAGE.v``
     - each control output is 0 or 1 in each cycle after reset
   * - ``check-utilization``
     - ``STAGE.def``
     - standard cells and memories fill at most ``UTILIZATION_MAX`` of the core (0.65)
   * - ``check-slvt``
     - ``STAGE.def``
     - at most ``SLVT_MAX`` of the standard cells are SLVT (0.28)
   * - ``check-clock-tree``
     - ``cts_clock.rpt``
     - insertion delay at most 300 ps and skew at most 30 ps, for each clock at each corner
   * - ``check-pins``
     - ``STAGE.def`` of A0 and of ``REV``
     - pins off the east edge are unchanged, and east-edge pins keep their order, layers and offsets along the edge
   * - ``check-pins-lef``
     - the abstracts of A0 and of ``REV``
     - the same, and the abstracts' other statements are A0's
   * - ``check-views``
     - ``build/handoff/sstb_REV/``, ``final.def``
     - the abstract and the timing models match the layout, the pin sides, the clocks and the port budgets
   * - ``boundary-timing``
     - ``final.v``, ``final.spef`` and the views of A0 and B0
     - each boundary class has a slack of at least 0 through the timing model and is within 1% of its clock's period of flat timing, at SS, TT and FF

``make check`` runs the first four on revision A0 and every refused case, and ``make check-cases`` runs the refused cases alone. ``make design-checks`` runs the first five on one stage (``STAGE=final`` for the routed design, whose clock tree report is ``final_clock.rpt``), and ``check-pins`` needs a placed B0 (``make check-pins REV=b0``). ``check-pins-lef`` and ``check-views`` need the routed design and its views (``make check-views REV=a0``, ``make check-pins-lef REV=b0``); ``make signoff`` runs ``check-pins`` on the final DEFs and ``check-pins-lef``.

.. code-block:: sh

   make check-scan-shift                                   # A0 after placement
   make check-utilization STAGE=floorplan UTILIZATION_MAX=0.55
   make check-pins check-utilization REV=b0

Each check has bad inputs under ``tests/cases/`` that it must refuse. A case target fails if a bad input passes, or if it fails other items than the case's ``expected`` file names.

Scan shift
----------

The layout swaps the flops for scan flops after the floorplan and stitches eight chains by location after global placement, as the specification's section "Modes and scan" describes. The check first traces each chain in the stage's netlist from ``scan_in[k]`` through SI and QN to ``scan_out[k]``, through the buffers and inverters that repair put into the links. The length and the first and last flops must agree with the layout's ``scan_chains.rpt``. A scan flop inverts, and so does an inverter in a link, so the chain's polarity is the parity of both counts.

The netlist is then simulated in four states with the kit's cell models, the project's clock gate models (the RTL's ICGx1 in LVT, and the ICGx2 in SLVT that the clock tree stage puts in its place) and the memory models, with ``scan_en`` and ``test_mode`` high and the resets released. The kit only models its RVT cells, so ``make`` writes LVT and SLVT copies of them to ``build/cell_models/``. The clocks run at 200 MHz, but one at a time: first ``clk`` for chains 0 to 6, then ``hclk`` for chain 7, with the other clock low. A flop on the wrong clock therefore breaks its chain. Each chain gets random bits for as many cycles as the longest chain of its clock has flops, plus 64. For a chain of *n* flops, the bit driven before rising edge *i* must appear at ``scan_out`` after edge *i* + *n* - 1, inverted if the polarity is odd, in each cycle to the end of its phase. While the other clock runs, a chain's output must not change.

``check-scan-shift-cases`` makes two faulty copies of the stage's netlist with ``tests/cases/scan_shift_bad/mutate.py``. In ``enable_low`` the scan enable of the middle flop of chain 3 is tied low. In ``swap`` the 101st flops of chains 0 and 7 change places, so a ``clk`` flop sits in the ``hclk`` chain and the reverse. Neither fault changes the traced lengths or ends, so each case must fail in simulation (a ``FAIL chain N shift`` line).

Control outputs after reset
---------------------------

The short bench ``tb/reset_x_tb.sv`` starts with every register and memory word unknown. It asserts ``rst_n`` and ``hresetn`` from time zero for four cycles of ``hclk``, and releases ``hresetn`` on a falling edge of ``hclk`` and then ``rst_n`` on a falling edge of ``clk``. Then it enables the interrupts, reads ``ID``, makes a misaligned read that gets the ERROR response, sends a file of one record through to its footer with ``out_ready`` high, and clears ``FILE_DONE``. From the release on, the control outputs are sampled in the middle of every cycle of their clock.

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - checked
   * - ``rec_ready``, ``out_valid``
     - ``clk``
     - every cycle
   * - ``out_last``
     - ``clk``
     - cycles with ``out_valid`` high
   * - ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - every cycle

Each sample must be 0 or 1, and each output must take both values during the run, so that a run that stalls cannot pass. The check runs on the RTL and on the stage's netlist. The case ``reset_x_bad`` is the bench with ``hresp`` left unconnected, which floats.

Utilization
-----------

Utilization is the area of the standard cells and the memories over the area of the core, as the specification's section "Floorplan" sizes the outline. The core is the L of the die, with the notch left out. Standard cells are the LEF's class ``CORE``, tie cells included. Taps, fill and decap cells are not counted, because the outline was sized from the synthesized area, which has none. Spare cells (instances named ``spare_*``) take rows like any other cell, so they are counted, and the check prints their number and area. The check also prints the standard cells' share of the core less the memories.

The limit ``UTILIZATION_MAX`` is 0.65 for both revisions. Revision A0's target of 55% holds at RTL freeze, so it is checked on the floorplan (``STAGE=floorplan UTILIZATION_MAX=0.55``). The floorplan check counts the taps as well, so its figure is about 0.4 points higher. The case ``utilization_over`` is a small L at 72.5%, of which ten spare cells take 12.5 points, so it fails only because the spares are counted.

SLVT share
----------

The share is the number of standard cells whose name ends in ``_SL`` over the number of standard cells, counted as for utilization. All other cells must end in ``_L``. Spare cells (instances named ``spare_*``) are not the design's own, so they are left out of both counts, and the check prints how many it left out. Every spare cell must be LVT. The check reads a DEF, or a netlist with ``--netlist``. The case ``slvt_over`` holds 3 SLVT cells of 10, beside SLVT taps, fill and decaps that are not counted and four LVT spare cells that are left out, with which the share would be 21.4%.

Clock tree
----------

The clock tree stage writes ``cts_clock.rpt`` with one line for each clock and corner:

.. code-block:: text

   clock CLOCK corner CORNER insertion_min_ps N insertion_max_ps N skew_ps N sinks N

Insertion delay is ``insertion_max_ps``. ``clk`` and ``hclk`` must each have exactly one line at each of ``SS``, ``TT`` and ``FF``. A line that does not match, a repeated pair and a pair of another clock or corner fail. So do figures that contradict each other: a minimum above the maximum, a skew more than 0.15 ps above the spread between them (each figure is rounded to 0.1 ps), or no sinks. The limits are set in ``CLOCK_TREE`` in the Makefile. The case ``clock_tree_within`` must pass, ``clock_tree_over`` has a skew of 34.5 ps on ``clk`` at SS, ``clock_tree_missing`` lacks ``hclk`` at TT, and ``clock_tree_inconsistent`` gives ``clk`` at TT 20.3 ps of skew over a spread of 20 ps.

Boundary timing
---------------

The check times the block's boundary paths twice at each corner (SS, TT and FF, ``BOUNDARY_CORNERS``), in sessions of the layout tool one after the other: flat, on the routed netlist with its parasitics and the flow's constraints, and through the Liberty model, as one cell under a top with the same port constraints. The flat session writes its constraints out, and the top takes them with each reference pin replaced by its arrival in the flat session. Each class gives its worst setup and hold slack.

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``record_inputs``
     - ``rec_valid``, ``rec_data``, ``rec_bytes``, ``rec_sop_valid``, ``rec_sop_pos`` and ``rec_last`` to registers
   * - ``rec_ready``
     - registers to ``rec_ready``
   * - ``stream_outputs``
     - registers to ``out_valid``, ``out_data``, ``out_bytes``, ``out_offset``, ``out_kind`` and ``out_last``
   * - ``out_ready``
     - ``out_ready`` to registers
   * - ``control_inputs``
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata`` and ``hready`` to registers
   * - ``control_outputs``
     - registers to ``hreadyout``, ``hresp`` and ``hrdata``

An output class counts only paths launched by a register, so the arcs from ``rst_n`` and ``test_mode`` through the block stay out. Every class is judged for setup and for hold, at every corner and revision, by two rules. Its slack through the model must be at least 0, since that is the slack a chip sees. The difference between the model and flat slack, less the flat path's CRPR credit against its reference register, which a model cannot carry, must be within 1% of the period (``--share``). The insertion delays of ``clk`` and ``hclk`` are the model's clock tree delays against the earliest early and latest late arrival at the flat sinks, within the same 1%. The check writes one row for each class, check, revision and corner, with the flat and model slacks and the verdict, to ``BOUNDARY_NAME_timing.rst`` in ``BOUNDARY_BUILD``, and prints the worst setup and hold slack of each revision through the model.

``BOUNDARY_VIEWS`` names other views than those of ``make views``, ``BOUNDARY_NAME`` keeps their results apart, and ``BOUNDARY_BUILD`` (``BUILD`` by default) takes the results to another build folder than the layouts, so that a read-only build can be timed. The case ``boundary_timing_over`` holds A0 at FF on views whose clock-to-output and clock tree delays lacked the derates, and must fail on the difference of ``rec_ready`` and the stream outputs and on the insertion of ``clk``. The case ``boundary_timing_negative`` holds B0 at SS on the views of release 1.0, where every difference is within its limit but the stream outputs read -4.18 ps of setup through the model.

Pins of revision B0
-------------------

Revision B0 loses a strip of 6% of the width at the east edge. The check compares the revision's DEF with A0's at the same stage (``PINS_REFERENCE``). A pin is on the east edge when one of its shapes reaches the die's largest x. Both DEFs must have the same pins. A signal pin off the east edge must be identical in net, direction, use, layer, shape, position, orientation and status. An east-edge pin of A0 must lie on the revision's east edge, in the same order from south to north and on the same layer, with the same direction, and its shapes must be A0's moved in x by exactly as much as the edge, so that it keeps its offset along the edge. The supply pins are straps over the core, which the narrower outline shortens, so they are compared by layer only.

Given two LEF abstracts (files ending in ``.lef``), the check compares their pins by the same rules, the east edge being the macro's ``SIZE``, and then the macro's own statements: its name, ``CLASS``, ``FOREIGN``, origin, symmetry, height and the layers of its obstructions must be A0's, so that only the width and the obstructions' extent differ. ``check-pins-lef`` compares the revision's abstract with A0's (``PINS_LEF_REFERENCE``).

The cases are small DEFs against ``pins_a0``. In ``pins_b0_moved`` the ``hclk`` pin on the south edge has moved by one M5 track (48 nm), in ``pins_b0_swapped`` two east-edge pins have exchanged places, and in ``pins_b0_layer`` the east-edge pin ``out_last`` is on M6 instead of M4. ``tests/cases/pins_lef.py`` writes the abstract of each case's DEF, and each case must be refused in both forms.

Hand-off views
--------------

``make handoff`` gathers in ``build/handoff/sstb_REV/`` what the integration notes list, all from the routed database that sign-off judges: the GDS, the abstract, the timing model of each corner with its clock arrivals, the netlist, the parasitics of each corner and the constraints of each mode. ``checks/view_check.py`` reads the abstract and the models back and holds them to the final DEF and to the documents:

- outline: the abstract's ``SIZE`` is the bounding box of the DEF's ``DIEAREA``, at the origin, of class ``BLOCK``;
- notch: on every obstructed layer the obstructions cover the ``DIEAREA`` polygon exactly, so the notch and the area outside the die stay free;
- obstruction layers: M1 to M7 are obstructed and nothing else; M8 and M9 carry no obstruction and no pin;
- pin count: the abstract, the DEF, the interface document's table of ports and each model have the same signal pins with the same directions;
- pin shapes: each pin's shapes in the abstract are the DEF's;
- pin sides: each pin lies on the edge that the integration notes' table gives it, named there by pattern or, for the AHB-Lite port, clocks and resets, by the interface document's functions;
- supply pins: ``VDD`` is ``USE POWER`` and ``VSS`` ``USE GROUND``, each with exactly the DEF's M7 straps as its shapes, and each model has them as primary power and ground;
- clock pins, at each corner: ``clk`` and ``hclk`` are the model's only clock pins, each with its clock tree paths, and the mean arrival beside the model lies between them;
- clock arcs, at each corner: every setup, hold or clock-to-output arc of a port refers to a clock that the port's constraints name, by its input or output delay or by a ``set_max_delay`` from it, and a port with arcs has one to the clock of its delay;
- port budgets, at each corner: an input's setup plus the late arrival of the register from which its budget counts, and an output's clock-to-output less that register's early arrival, fit in the cycle less the setup uncertainty and the neighbour's budget (the port's maximum delay in ``constraints/interfaces.sdc``); a ``set_max_delay`` from the port stands for the cycle, as for ``scan_en`` and ``test_mode``. The periods and uncertainties must be the specification's, and the section Timing budget's stage the core clock's. Tables are read at their smallest transitions, as the constraints without port drivers give them, and at each output's load.

The constraints are read by ``tclsh`` with the timing commands replaced by ones that print what they set (``checks/constraints_stub.tcl``). The model gives the registers' earliest and latest arrival as its clock tree paths, but not the mean from which the budgets count, so the layout tool writes it beside each model (``sstb_REV_CORNER_clocks.txt``), with the register nearest it that the constraints take as their reference and that register's early and late arrival.

The case ``views_bad`` is a small layout with its abstract as the layout tool writes it, before ``flow/abstract_lef.py``: every layer obstructed over the bounding box, the notch, M8 and M9 included. Its model, an excerpt of A0's at SS, times ``rec_valid`` by ``hclk``.

Flow gates
----------

The gates judge each layout stage that CI runs against the open items in ``signoff/pending``. ``make flow-gate`` takes the placed design and the trial global route of its placement, and ``make flow-gate-route`` the routed design, through ``checks/flow_gate.py``. Each gate measures one figure or set of names and fails when the stage has more than its row lists. A gate whose figure is clean (a slack of at least 0, a count of 0) needs no row, and prints any row of its own as one that can go.

A gate's row has the key ``sstb_REV-STAGE-CHECK``, with the stage ``place``, ``groute`` or ``route``. Its reason opens with a listing in braces, which the gate reads exactly, followed by the reason in words:

.. code-block:: text

   sstb_a0-place-slack  {slack at least -70.0 ps} placed WNS ...
   sstb_a0-groute-overflow  {at most 68} 68 gcell edges ...
   sstb_a0-route-router-markers  {at most 1072 markers of Short or Lef58SpacingEndOfLine on M4 between the obstruction and the pins rec_* on x = 145.152, within 0.04 um} the router counts ...

.. list-table::
   :header-rows: 1

   * - check
     - stage
     - measured
     - listing
   * - ``slack``
     - ``place``, ``groute``, ``route``
     - setup WNS of the stage's slack report
     - ``{slack at least X ps}``
   * - ``hold``
     - ``route``
     - hold WNS of ``final_slack.rpt``
     - ``{slack at least X ps}``
   * - ``overflow``
     - ``groute``
     - gcell edges over capacity in the trial route's log
     - ``{at most N}``
   * - ``unconstrained-endpoints``, ``unclocked-registers``, ``illegal-macros``, ``unconnected-supply-pins``, ``unrouted-nets``
     - ``route``
     - the names in ``final_names.rpt``
     - ``{names A B ...}`` or ``{at most N}``
   * - ``broken-grid-VDD``, ``broken-grid-VSS``
     - ``route``
     - 1 if the grid of the supply is broken
     - ``{at most N}``
   * - ``router-markers``
     - ``route``
     - the markers of the routed database's marker report
     - ``{at most N markers of T or T on L between the obstruction and the pins P on x = X, within D um}``
   * - ``unmatched-constraints``
     - ``route``
     - warnings of the final stage's log that an object was not found
     - ``{at most N}`` or ``{names A B ...}``

A slack passes when it is at least the bound, and a count when it is at most the bound. A list of names passes when every name measured is listed, so a new name fails even where the count stays the same. The final stage writes each name behind a nonzero count to ``final_names.rpt``, one kind and one name a line, beside the counts in ``final_checks.rpt``. The two must agree, and the routed design must also hold its 23 macros.

A marker is at a listed place when its type is one of those listed and it lies on layer L, its sources are exactly one net and an obstruction, and the net is a pin of the routed DEF whose name matches P. That pin's shape on L must have an edge on x = X, and the marker's box must touch that edge and lie within D of the shape on every side. The count of markers must also be at most N. At a record pin the short lies on the pin's edge, while the end-of-line marker reaches 0.04 um past the pin along the edge on either side (the window of M4's end-of-line rule), which D allows for.

A gate fails when a row of its stage has no listing that it can read, when the listing is of another form than its check takes, and when a row of its stage names no check. It also fails when a report is missing or holds a line that it does not understand.

``make flow-gate-case`` runs the refused cases, each in ``tests/cases/``, and ``flow-gate-route-case`` those of the routed design alone. A case holds only the reports that it needs, and must fail exactly the checks in its ``expected`` file. The checks in its ``listed`` file must pass on their rows.

.. list-table::
   :header-rows: 1

   * - case
     - fails on
     - passes on its row
   * - ``flow_gate_bad``
     - slack and overflow of a trial route, with no rows
     -
   * - ``flow_gate_over``
     - 21 edges of overflow against ``{at most 20}``
     - slack of -12.5 ps against -13.0 ps
   * - ``route_gate_bad``
     - negative setup and hold slack, unconstrained endpoints, an illegal macro, unconnected supply pins, a broken VSS grid, unrouted nets and an unmatched constraint, with no rows
     - two markers at the pin ``rec_last``
   * - ``route_gate_endpoints``
     - two unconstrained endpoints of which the row names one, and three unrouted nets against ``{at most 2}``
     - one unclocked register by name, one illegal macro by count
   * - ``route_gate_markers``
     - three markers at their pins against ``{at most 2 markers ...}``
     - slack of -5.0 ps against -6.0 ps
   * - ``route_gate_elsewhere``
     - a short of ``rec_data[3]`` with the obstruction 13 um from its pin, and a short between two nets at a pin
     -
   * - ``route_gate_slack``
     - setup WNS of -12.5 ps against -10.0 ps
     - hold WNS of -3.1 ps against -4.0 ps
   * - ``route_gate_unreadable``
     - the row of one unconstrained endpoint in words alone, a count where the markers need their places, and a row of no check
     -
