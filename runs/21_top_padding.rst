21 Padded top cells and per-layer adjustments
=============================================

Flow commit c520977, RTL of 1388a57, with the routed engine of run 19. The
top was built in a scratch folder by the stage scripts, from run 20's power
grid database (the floorplan and grid scripts are unchanged since d093b0e).
Placement, the tree and global routing ran at four threads, detailed routing
at eight. All top figures rest on the SRAMs' typical-only views and are
estimates.

Cause
-----

Run 20's detailed route was stopped at 31,107 violations. Counting its
iteration-5 report (16,876 violations) in 200 um squares put 9,511 of them
in one square (x = 1,800 to 2,000 um, y = 800 to 1,000 um) and 15,425 in
the area from x = 1,700 to 2,200 um and y = 700 to 1,100 um, just above
engines 1 and 2, 9,004 of those on met1 and 4,944 on met2. The nets named most often were router FIFO
entries' words and clock nets, ``job_data``, ``pix_data``, the job
queues' skid and push data and ``out_data``.

The cell area in 50 um squares of run 20's database reached 0.80 of the
square after placement and 0.89 after global routing, against a target
density of 0.5: the global placer stopped at its overflow of 0.10 with the
router FIFOs and the job queues packed west of the bin lists. FIFO 2 had
its centroid at x = 1,652 um, above engine 1, while engine 2 spans 1,914 to
2,815 um (review row 26).

Attempts
--------

Each was judged at global route. A, P1 and P2 used the flow's scripts with
their settings taken from the environment; the change that followed is in
c520977.

=====  ==========================================  ==================================================
Try    Change                                      Result
=====  ==========================================  ==================================================
A      run 20's placement; adjustment 0.3, 0.2,    not converged after 50 extra iterations; stopped
       0.05 and 0 on met1 to met4                  there, its last report not written
P1     cells padded one site on either side in     densest square 0.68 after placement, global-
       global and detailed placement; A's          placement wire +5%; not converged, 337 edges
       adjustments                                 over (271 on met3) in the same band, 4,847,995 um
P2     two sites in global placement, one in       densest square 0.62, global-placement wire +25%;
       detailed, overflow 0.05; A's adjustments    not converged, 8,673 edges over, 5,825,925 um
P1a    P1's placement, adjustment 0                converged (4,431,021 um); the repair's
                                                   incremental route then stopped with
                                                   ``GRT-0228`` (edge usage 65535), setup -0.307 ns
P1b    P1's placement; 0.15, 0.1, 0 and 0          converged; this run
=====  ==========================================  ==================================================

The committed scripts (c520977) were run again at four threads from the
same grid database: their placement and tree databases are byte-equal to
P1's, and the global-route log equals P1b's but for times and memory.

Results
-------

=======================================  ====================  ====================
Figure                                   Run 20 (d093b0e)      Run 21 (c520977)
=======================================  ====================  ====================
densest 50 um square after placement     0.80                  0.68
global-placement wire (HPWL)             2,253,472 um          2,365,254 um
setup after the tree (flow)              -0.025 ns             -0.016 ns
global route                             converged             converged
global-route wire                        4,258,686 um          4,507,100 um
setup at the end of the stage            -0.02 ns              +0.01 ns
hold at the end of the stage             +0.05 ns              +0.05 ns
nets left for diodes                     303                   411
detailed route, iteration 0              123,496               66,555
detailed route, iteration 7              31,107                3,302
=======================================  ====================  ====================

::

    met1            719367        210257           29.23%             0 /  0 /  0
    met2            653926        159969           24.46%             0 /  0 /  0
    met3            578882        109748           18.96%             0 /  0 /  0
    met4            381713         20025            5.25%             0 /  0 /  0
    Total          2333888        499999           21.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4507100 um
    [INFO RSZ-0032] Inserted 43 hold buffers.
    [INFO ANT-0002] Found 411 net violations.
    worst slack max 0.01
    worst slack min 0.05

Detailed route, stopped at two hours
------------------------------------

The flow's routing stage of c520977 (``route.tcl``, no iteration limit) was
stopped in its eighteenth iteration, after about two hours:

::

    66555 44160 40627 12317 6251 4687 3829 3302 2730 2213 1262 1208
    949 648 603 512 489 1243

    Viol/Layer        met1   met2   met3        (iteration 11)
    Metal Spacing      213    110     11
    Short              681    180     13

Its iteration-15 report put 367 of 512 violations in two 100 um squares
(x = 1,800 to 2,000 um, y = 800 to 900 um), on the job queues' parked and
skid words (``u_binner/u_jobs/parked_word``, ``skid_data``) and their
neighbours. The late iterations took 9 to 12 minutes each for a few per
cent, and iteration 17 rose again to 1,243.

Capped route, final stage, GDS and sign-off
-------------------------------------------

Commit 82d5ca4 holds the top's route to iterations 0 to 8 and its antenna
round to iterations 0 to 3 (its message says eight and three, counting the
limit that the router is given). The stage was run again on the same global-route
database at eight threads; its first nine iterations repeated the counts
above. Antenna repair then placed 1,240 diodes, and the four iterations
after it left 6,489 violations and 24 antenna nets:

::

    66555 44160 40627 12317 6251 4687 3829 3302 2730   then   13068 8018 7602 6489

    Viol/Layer        met1    via   met2   met3   met4
    Metal Spacing      915      0    703    107      0
    Short             3039      4   1529    177     15
    [INFO ANT-0002] Found 24 net violations.

The ECO stage (``eco.tcl``) was started on this database and stopped. On
extracted parasitics it read 772 pins over the slew limit, 2 over the
capacitance limit, setup -0.660 ns and hold +0.007 ns; its repair changed
270 instances and 587 nets, and its detailed route then began at 79,365
violations and stood at 43,426 after four iterations. Why it began so far
above the routed database's 6,489 has not been found. The final stage
(``final.tcl``) then ran on the routed database itself, copied as the ECO
database, and the GDS was streamed by the Makefile's recipe with the routed
engine of 1388a57.

The flow's report on that final database (flow mode, slow and fast
corners): setup -0.660 ns, TNS -16.71 ns, hold +0.007 ns, utilization
52.0% (cells 589,265, taps 45,011 and SRAMs 1,829,239 um2 over the core
less the engines, 4,654,652 um2).

The whole sign-off run of the top (``signoff run signoff/mvc_top.toml -j 8``,
configuration of 82d5ca4, 22 minutes) then gave:

::

    SIGNOFF FAIL mvc_top (not signed off): 19 passed; failed: equiv, rtl,
    structure, routing, antenna, drc, lvs, slack, clocks, electrical, record;
    open: goals; not applicable: frozen, rebuilt, faults
    figures: ... synth_cells=31794 die_area_um2=5.7383e+06
    core_area_um2=5.6258e+06 cell_area_um2=5.8927e+05
    wire_length_um=3.6599e+06 power_mw=217.37 period_ns=12.5
    setup_slack_ns=-12.791 hold_slack_ns=0.008578 timed_endpoints=42244

    FAIL  slack   setup/func/ss_100C_1v60: -12.791 ns, scan_lockup_3/Q to
                  u_engine0/scan_in[3]; 90 of 20875 endpoints miss, by 50.37 ns in all
                  setup/func/tt_025C_1v80: -2.9245 ns, scan_lockup_1/Q to
                  u_engine0/scan_in[1]; 3 of 20875 endpoints miss
    FAIL  clocks  slew/func/tt_025C_1v80: 848.59 ps (at most 150), scan_lockup_3/GATE_N
    FAIL  electrical  slew/func/ss_100C_1v60: 772 pins over; worst
                  clkbuf_leaf_401_clk_core_regs/A 1.47 ns (at most 0.5);
                  capacitance: 2 pins over (u_tbuf0 dout1[1] 30.22 fF, at most 27.56)
    FAIL  routing 1,076 shorts; met1 1,743 shorts and 475 spacing, met2 810
                  and 363, met3 114 and 59, met4 8, 3 cut shorts
    FAIL  antenna 24 nets, worst ratio 657.12 (at most 400)
    FAIL  drc     m1.2 299, m2.2 224, m3.2 40, m1.7 12, m2.7 11, m1.1 2,
                  m3.1 2, m3.7 2, via.1a_b 2
    FAIL  lvs     107 shorts
    FAIL  structure  4 latches not listed (scan_lockup_0 to 3); constant
                  outputs fetch_data[29] to [31] not listed
    FAIL  equiv   u_engine0/scan_in[0] to [3] differ from the synthesised netlist
    FAIL  rtl     1245 of 8409 registers' next states differ from the RTL;
                  9 macro inputs (u_engine0 to 3 gs_rvalid, u_engine0 scan_in)
    ERROR record  runs/signoff.csv has no row for mvc_top
    PASS  bench, coverage, mutants, gatesim, crossings, placement, grid,
          parasitics, corners, exceptions, constrained, sdc, macros, power,
          ir, levels, design, size, lock

Reading of the misses
---------------------

- Routing, DRC, LVS and antenna come from the violations that the capped
  route left, almost all in the job queues' area west of the bin lists.
- Slack and clocks: the four lockup latches in front of engine 0's
  ``scan_in`` pins are clocked from an unbuffered net (848.59 ps of slew at
  the typical corner), so the scan paths into engine 0 miss by up to
  12.8 ns at ss. In the flow's own mode, which times the same database, the
  worst setup is -0.660 ns (review row 25).
- Electrical: the ECO stage, which repairs slew on extracted parasitics, was
  not completed.
- Structure and equiv name the lockup latches, which the configuration does
  not yet list, and three outputs that synthesis ties. Rtl: the run lists
  1,245 registers without a match and has not been diagnosed.
- IR (2 of 2) and power (217.37 mW) pass with the strap-end feeds; these
  figures rest on the SRAMs' typical-only views and are estimates.
