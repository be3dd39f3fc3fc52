Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the plan alone. Each row gives a failing case that the
review worked through the plan, its severity, the change made, and the bench
run or flow run that covers it. Bench runs are named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At full rate, one cycle of wd_ready low sends the next beat to the
       buffer. If an arriving beat could reach the output stage only when no
       older beat waits, every later beat is also buffered, writes take every
       cycle and the output idles until returns stop.
     - serious
     - An arriving beat takes a free output stage even while older beats wait.
       Waiting beats are read in cycles with no write, and the throttle stops
       new reads while beats wait.
     - ``stalls``
   * - 2
     - Two beats wait and none arrive. A buffer read lands one cycle after it
       is issued, but wd_ready has fallen in between, so the output stage is
       still full, the macro does not hold its output and the beat is lost.
     - serious
     - A waiting entry is released only when its data lands in the output
       stage. A read that cannot land is repeated.
     - ``stalls``
   * - 3
     - A snoop marks a line stale while its read is out. The re-read shares the
       slot and tag, so the old beats are taken as the new copy and the live
       write is lost. With the window full and the base line stale, the
       128-line limit also blocks the re-read.
     - serious
     - One read outstanding per slot. The re-read waits until both old beats
       have left the engine, goes ahead of new reads and ignores the window
       limit. Stale clears when the re-read is accepted, and a snoop in that
       cycle sets it again.
     - protocol models, ``snoop``
   * - 4
     - Counters, log and interrupt status on cfg_clk would see a one-cycle core
       event on every other core edge only, and a one-cfg-cycle log pop would
       last two core cycles.
     - serious
     - Counters, log, cursor and the setting of interrupt status run on clk and
       are read by the slave. Commands cross as toggles that the core turns
       into one-cycle pulses.
     - ``phases``
   * - 5
     - A core reset with reads outstanding. A later read reuses a slot, and a
       return issued before the reset is taken as its data.
     - serious
     - Tags carry an epoch. Ingress drops beats of another epoch, and the flush
       handshake (second review, row 1) discards the scheduler's old reads and
       held write data.
     - ``core_reset``
   * - 6
     - With two lanes, a line's two beats arriving back to back overrun the
       ingress, since read returns have no ready.
     - serious, two lanes only
     - Four lanes are built. Two lanes would need per-beat credits and a
       two-beat ingress buffer, and would reopen this review. Steering is folded
       into stage 9.
     - first synthesis, recorded in the runs table
   * - 7
     - Five upright macros with a channel each need 153.6 um on a 138.8 um
       notch edge, and the strip under the right row would be too dense.
     - serious
     - Macros stand in mirrored pairs that share three 12 um channels a row.
       The raw-codeword delay registers move into the corner square.
     - floorplan run and the floorplan check in CI
   * - 8
     - The macro rows draw about 2.6 W/mm2. Fed at bump points, the static drop
       is estimated at 4.3%, and at pad footprints at 2.3%.
     - serious
     - Bumps are given as pad footprints on M9, and an IR run on the placed
       floorplan settles the grid. That run found the drop in the rails under
       the syndrome trees rather than under the macros, so the M5 feeds were
       doubled and the mesh made 2.0 um wide at a 6.0 um pitch.
     - IR run on the placed floorplan (power grid record), then the sign-off
       ir check
   * - 9
     - A stale line with an uncorrectable codeword is logged, then read again
       and logged a second time.
     - minor
     - Outcomes are kept with the slot and counted when the line is retired.
     - ``snoop``
   * - 10
     - The stage budget of 800 ps leaves out clock-to-output and the derate on
       the unshared clock path.
     - minor
     - The budget is 765 ps.
     - placed timing at SS, in the runs table
   * - 11
     - The kit's simulation model of fakeram_256x64 ORs each write into the
       stored word, so an entry that is written twice reads corrupted data.
     - minor
     - The project has its own behavioural model of the macro and gives it to
       the sign-off command.
     - the macro model's own test, and the bench on an OR-write model, which
       must fail

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-bit epoch repeats after two core resets, so a return for a read
       issued two resets earlier matches the tag of a new read and its data is
       written to the new line.
     - serious
     - cmd_flush is high during a core reset and until the scheduler confirms
       that it has discarded every earlier read and all held write data. No
       command is issued and every return is dropped meanwhile.
     - ``core_reset`` (two resets in a row)
   * - 2
     - An epoch kept in the configuration domain changes on a configuration
       reset alone, so every outstanding return is dropped and the copy hangs.
       A one-cycle rst_n pulse can also fall between cfg_clk edges and leave
       the epoch unchanged.
     - serious
     - The epoch is a clk register that inverts once for each assertion of
       rst_n. cfg_rst_n alone leaves it unchanged, and it is cleared only when
       both resets are low.
     - ``cfg_reset``, ``core_reset``
   * - 3
     - After a core reset, write data held at the scheduler for an unfinished
       write stays there until firmware starts another copy, and live traffic
       to that line can wait on it.
     - serious
     - The flush handshake discards held write data at once. Write data is
       sent before its write command, so a write is complete when its command
       is accepted.
     - ``core_reset`` (copy not restarted)
   * - 4
     - Paths between clk and cfg_clk are timed with 8 ps of hold uncertainty,
       but the two clock pins come from separate branches after the divider.
     - serious
     - The constraints add 20 ps of pin-to-pin skew to setup and hold
       uncertainty between the two clocks, and the integration notes make that
       skew a chip-level limit.
     - the sign-off slack check in both modes
   * - 5
     - A line written over and over by live traffic is re-read without end, and
       the window stops behind it.
     - serious
     - Once the base line has been re-read three times, snp_ready stays low
       until its write command is offered. The scheduler must keep serving the
       engine meanwhile.
     - ``snoop``
   * - 6
     - A line whose write-back was accepted and that is then snooped is counted
       and logged twice.
     - minor
     - A line whose write command has been offered is no longer marked stale,
       since the scheduler orders later live writes after it. Lines are counted
       and logged when the window's base moves past them.
     - ``snoop``

Review of the 1.2 GHz grade
---------------------------

The 1.2 GHz grade runs clk at 833 ps with the port budgets at the same
share of the period. These rows come from working the 1.2 RTL through
placement at that clock before any change (runs/speed_1200.rst), and from
the grade's targets.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The snoop address arrives 376 ps into the 833 ps cycle and passes the
       window compare, a fan-out tree to the 128 stale flags and each flag's
       next-state logic, and the same compare feeds the write cancel and
       through it cmd_valid and snp_ready. On the 1.2 RTL these paths missed
       by 76.4 ps at placement, 130 endpoints.
     - serious
     - Synthesis now counts the constraints' 5% late derate in its estimate,
       which it had left out: the snoop then missed by 23.2 ps at placement
       and met after the tree. Both block compares beside the slot decode
       were built and measured (placement -42.2 ps, routed +14.8 ps against
       +20.6 ps), and not kept, since the fan-out to the flags binds. The
       RTL keeps release 1.2's compare, so the snoop's function, a snoop
       past the window's end among it, is unchanged.
     - the sign-off slack check at SS in func with signoff/dse_1200.toml;
       bench ``snoop``, ``window`` and ``random`` at 833 ps
   * - 2
     - The decode lanes' syndrome sums at edge 2 were built as chains of six
       full adders and missed by 40.4 ps at placement. The stage at edge 6,
       which the plan's estimate put nearest the period, met with 70.7 ps.
     - serious
     - The derate in the synthesis estimate (row 1): stage 2 then met with
       18.6 ps at placement and stage 6 with 54.2 ps. No stage of the lanes
       was changed.
     - the sign-off slack check at SS in func with signoff/dse_1200.toml
   * - 3
     - The interface specification fixes a lone beat's write data on edge
       n+10 after its read return, and the scheduler relies on it. A stage
       added between rr\_ and wd\_ to make the period would break it.
     - serious
     - No stage is added and no stage's contents move: the RTL is release
       1.2's, and the ten edges close at 833 ps.
     - the locked bench at 833 ps (latency 10 cycles, the latency goal of
       14), on the RTL and on the final netlist (gatesim)
   * - 4
     - The early read-return branch was set for the 47.05 ps port register
       skew bar at 941 ps (lead 45 ps, limit 42 ps on the estimated tree).
       At 833 ps the bar is 41.65 ps, and registers up to 47.7 ps ahead at
       sign-off would fail it.
     - serious
     - The clock tree stage derives the lead and the limit from the period,
       2 ps and 5 ps below the bar as at 941 ps: 39.65 and 36.65 ps. The
       read-return inputs then take more hold buffers, within the 2,000 of
       the target.
     - the sign-off clocks check (port register skew) with both
       configurations; ``make hold-groups``
   * - 5
     - Release 1.1's power and area rows (5% below release 1.0) were set for
       the 941 ps part. Read against the 1.2 GHz part, the clock alone would
       fail them, and a real rise in energy could hide in the scaling.
     - minor
     - The grade's power is given as energy a line beside release 1.2's, with
       release 1.2's switching scaled by the clock (73.4 mW) as the
       baseline, and every group above its scaled figure is named with its
       cause in the release record.
     - the sign-off power check with signoff/dse_1200.toml; ``make
       power-breakdown``

Review of the rectangular derivative
------------------------------------

The derivative, dse_rect, puts release 2.0's RTL and 1.2 GHz constraints into
a rectangle of the L's area, with the channel scheduler abutting its right
edge over the full height (architecture plan, section "Derivative in a
rectangular outline"). These rows come from the plan's review and from the
trial placement at 833 ps (runs/rect_floorplan.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - In the L the sequencer lies beside the register file, and the worst
       path (snp_addr[0] to cmd_valid) already spends about 49 ps on
       repeaters. In the rectangle the snoop pins and the configuration pins
       are about 230 um apart: a sequencer left with the register file puts
       about 115 um more on the snoop path (about -60 ps), and a sequencer
       moved right alone about 200 um on the control class (base line to the
       lines-done counter, about -90 ps).
     - serious
     - The command and snoop pins stand on the right edge, level with the
       band, and the sequencer, outcome table, register file and core status
       counters are placed together beside them; the configuration pins stay
       on the left edge and carry the distance on their 832 ps budget. The
       placer put the four units at x 156 to 240 um without a region. At
       placement snoop read -7.8 ps (the L -23.2 ps), control +54.6 ps and
       cfg +219.5 ps.
     - path classes of the trial placement (``make PRODUCT=dse_rect
       path-classes``, runs/rect_floorplan.rst); the sign-off slack check at
       SS in func and shift with signoff/dse_rect.toml
   * - 17
     - The plan claimed a shorter syndrome reach in the rectangle, but the
       released lanes spread along the strip and device 0 reaches a lane
       about 240 um away; the 250 um strip gives about the same.
     - minor
     - Stage 2 is budgeted on the released reach. At placement it read
       -18.6 ps in the rectangle (the lanes at x 45 to 166 um, device 19
       about 190 um from lane 0) against +18.6 ps in the L, the miss in
       unrepaired drivers (a flop's QN with seven loads, FAx1 carries); the
       repair after the clock tree met it.
     - decode stages in the path classes at placement
       (runs/rect_floorplan.rst); the sign-off slack check at SS
   * - 18
     - The macro reach was quoted to the row's lower edge (about 85 um), but
       write data and address pins sit at 103 to 126 um and climb about
       120 um from the bottom strip.
     - minor
     - The plan quotes the pin heights by group. Placed, the line buffer
       class met by +39.3 ps (its lookup row fans out to all ten macros'
       address registers along one row), into the macros by +559.7 ps and
       out of them by +138.0 ps.
     - line buffer and macro classes of the path classes at placement
       (runs/rect_floorplan.rst)
   * - 19
     - With 2 um beside the clocks, 714 pins share the left half's 123 um, a
       step of 0.172 um (0.200 um on the L); same-layer pins stand 0.52 um
       apart on M3, M5 and M7.
     - minor
     - The pins keep the L's rotation over three layers; the step is read
       from the placed layout (0.172 um left, 0.189 um right), and global
       routing of the placed layout had no overflow.
     - ``make PRODUCT=dse_rect congestion-picture``; router markers after
       detailed routing; the sign-off drc check
   * - 20
     - 254.448 by 127.17 um is 32,358.15 um2, so a goal rounded down to
       32,358 um2 fails; the 4,712 sites and 471 rows are the die's, and the
       core is 4,672 by 463 (31,538 um2).
     - minor
     - The locked goal is 32,360 um2; the floorplan builds the die from
       sites and rows, and the floorplan check holds the outline to them and
       reports utilization over the core.
     - the goals check (die_area_um2) with signoff/dse_rect.toml;
       ``make PRODUCT=dse_rect check-floorplan-final``

Review of the hand-off constraints
----------------------------------

Release 2.2 reviewed the hand-off constraints against the block's sign-off
timing on the same layouts (runs/release_2.2.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The functional constraints view was one file for every corner, and
       its port delays named one reference register, chosen by the layout
       tool's timer at SS. At FF the L's views read 0.0 ps of hold on
       rr_data[554] to u_datapath.u_ingress.ingress_data[554], where
       sign-off reads +1.2 ps, because the clock reaches that register
       1.2 ps before the one that sign-off references at FF; at FF the
       views were 1.7 ps kinder in setup (snp_addr[0] to cmd_valid), and at
       TT 2.7 ps stricter in hold. The shift view timed scan_en into the
       clock gates' test enables, which sign-off holds, and read 134.7 ps
       less setup slack at SS.
     - serious
     - One constraints file a mode and corner (dse_func_SS.sdc to
       dse_shift_FF.sdc), each written by openroad with that corner's
       libraries alone, the final DEF and the SPEF, so that each port delay
       names the register that sign-off chooses at the corner; the shift
       files take the paths from scan_en out with a false path.
     - the correlation of ``make check-views`` with the sign-off run, and
       ``make test-view-correlation-bad`` (the SS file read at FF, a SPEF
       with its capacitances scaled by 1.3)
   * - 22
     - The L is signed off at 1.0625 GHz as well, but its constraints views
       held the 1.2 GHz grade only. The notes sent a chip at 1.0625 GHz to
       constraints/dse_func.sdc, which sources the sign-off command's SDC
       procedures from their installed place and chooses the reference
       registers through them when read, so a timer without those
       procedures cannot read it, and no check compared that use with the
       sign-off run at 941 ps.
     - serious
     - Functional constraints views of the 1.0625 GHz grade, one file a
       corner (dse_941_func_SS.sdc, _TT, _FF), written from the final
       layout as the 1.2 GHz grade's are, with the reference registers that
       sign-off chooses at each corner; the view check holds every delivered
       constraints file to plain SDC; the notes name the file for each
       grade, mode and corner and send a chip that reads the block as a
       model to the Liberty views.
     - the plain-SDC part of ``make check-views`` and ``make
       test-views-bad`` (the project's constraints file as a view, a
       ``source`` line); the correlation with the sign-off run of
       signoff/dse.toml in ``make check-views`` and ``make
       test-view-correlation-bad`` (the 833 ps file against the 941 ps run,
       the 941 ps files against the 833 ps run)

Review of the mutant survivors
------------------------------

Release 2.3 drew the mutants again on the current RTL with the sign-off
default and with seeds 2 and 3 (runs/release_2.3.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Three mutants survive the locked bench: a decode lane's stage2_valid
       stuck at 1 (lane 2 under seed 2, lane 1 under seed 3) and lane 1's
       stage3_valid reset to 1 (seed 3). A stage valid feeds the next valid
       and a clock-gate enable, and the outcome table and line buffer take a
       lane's beat only when the tag pipeline says so, so the block's ports
       do not show them in the bench's runs. Up to release 2.2 the two
       survivors of release 1.1 were reasoned about, not tested.
     - minor
     - No change to the design or the draw. The decode lane's own bench,
       tests/decode_lane_tb.sv, checks the lane's out_valid in every cycle
       and fails on each mutant planted in the lane module; each is a
       planted fault of the sign-off configurations, so every sign-off run
       shows the bench failing on it.
     - the faults check of every sign-off run (mutant_stage2_valid_stuck_1,
       mutant_stage3_valid_reset_1)

Review of the configuration reset, the counters, scan_en and the macro model
----------------------------------------------------------------------------

Release 2.4 mends two faults of the RTL and two checks that were weaker than
these documents said. Both products were laid out again with the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - A CONTROL or IRQ_STATUS write whose transfer completes on the first
       cfg_clk edge that samples cfg_rst_n low was lost. The configuration
       reset of the command toggles took precedence over the write, and the
       core masked the toggles with its registered copy of cfg_rst_n, which
       fell on the same edge.
     - serious
     - The toggles are cleared only on a reset edge that carries no write,
       and the core ignores them while toggle_valid, registered from that
       clear, is low. The write acts once, and the reset itself is never a
       command.
     - ``cfg_reset_write``, ``cfg_reset_before`` and ``cfg_reset_idle`` of
       tests/directed_tb.sv in ``make test``; the planted fault
       old_toggle_clear
   * - 25
     - LINES_DONE stepped on the edge on which BASE_LINE moves, and the
       codeword counters one edge later, so a CLEAR_COUNTERS acting between
       the two left a cleared line's eight codewords counted, and a read
       between them saw the line without its codewords.
     - serious
     - The line is staged with its codewords and counted on the same edge,
       the edge after BASE_LINE moves past it.
     - ``clear_on_count`` of tests/directed_tb.sv (the clear swept over 13
       edges of the write command's transfer); the planted fault
       old_line_step
   * - 26
     - The integration notes said that scan_en is timed on both clocks, but
       every mode holds it by case analysis, so no check of the block or of
       its views covered a path from it.
     - serious
     - scan_en stays untimed in every mode, and the integration notes state
       what the chip must give it. ``make scan-enable-window`` times the
       final layout in shift with scan_en free and gives the window, and
       stops unless every register and clock gate on the scan enable tree
       is timed.
     - ``make scan-enable-window`` in ``make signoff``; ``make
       test-scan-enable-window-bad``
   * - 27
     - The macro model held its read data across an edge with ce_in low,
       which the kit's model drives unknown, so a design that used rd_out
       after an idle edge would pass every simulation.
     - minor
     - The model leaves random data on rd_out after such an edge, and the
       macro model test asserts that the word read before is gone.
     - tests/sram_model_tb.sv in ``make test``; the planted fault
       model_holds_output

Review of the line buffer across a core reset
---------------------------------------------

Release 2.5 adds a test and changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - No test checked the write data of beats that wait in the line buffer
       after a core reset. With the reset of the buffer's read pointer
       (queue_head in dse_line_buffer) removed, every test passed: in the
       locked bench's runs, the copies that stall the write port after a
       core reset that followed waiting beats are all cut off by a later
       reset, and the bench then checks only the counters and status.
       Without that reset the first beat that waits
       after the reset is read from the old head entry, so a stale address
       and stale data leave the write-data port, the beat that waited is
       lost, and its line's write command is never offered.
     - serious
     - No change to the design. tests/directed_tb.sv compares every
       transferred write-data beat with the reference codec's rebuild of
       its line, and checks that every write command finds both beats of
       its tag transferred. Its test core_reset_buffer stalls the write
       port over copies of 64 lines, so that 127 beats wait and the read
       pointer ends away from entry 0, then copies with the port stalled
       after a core reset of the idle engine and after a core reset with
       127 beats waiting.
     - ``core_reset_buffer`` of tests/directed_tb.sv in ``make test``; the
       planted fault queue_head_no_reset
