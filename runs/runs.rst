Runs
====

Each row is one flow run that decided something; its record is the file named in
the first column. Timing is at ss_100C_1v60 with the constraints' flow mode,
ideal clocks before the tree and placement parasitics, unless the record says
otherwise. Area is standard-cell area after the stage reached.

The runs are listed in the following table.

====  ==========================  ====================  ========  =========  =========  ========  =====  ===========
Run   Level                       Stage reached         WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
====  ==========================  ====================  ========  =========  =========  ========  =====  ===========
R001  dpm_chan                    detailed placement    +0.17     0          -0.32      --        --     86,349
R002  dpm                         repair (DPL failed)   -9.12     -1041.7    -7.12      --        --     357,756
R003  dpm_chan                    clock tree            -2.14     -125.5     +0.15      --        --     95,550
R003  dpm                         detailed placement    -1.82     -30.6      -1.01      --        --     355,386
R004  dpm_chan                    clock tree, repair    0.00      0          0.00       --        --     101,069
R004  dpm                         detailed placement    -0.32     -8.84      -0.54      --        --     332,192
R004  dpm                         global route (trial)  -1.76     -2.58      +0.055     0         --     358,175
R005  dpm_chan                    GDS, full sign-off    +0.30     0          +0.15      0         0      99,118
R006  dpm_chan                    route, stopped        --        --         --         --        3,607  --
R007  dpm_chan                    route, stopped        --        --         --         --        3,901  --
R008  dpm_chan                    GDS, full sign-off    +0.23     0          +0.17      0         0      100,460
R009  dpm_chan                    GDS, SIGNOFF PASS     +0.24     0          +0.16      0         0      100,320
R010  dpm                         clock tree, repair    +0.08     0          +0.15      --        --     281,661
R010  dpm                         global route          +0.04     0          +0.15      0         --     282,157
R010  dpm                         GDS, full sign-off    -2.09     -6.79      +0.14      0         0      290,385
R011  dpm                         global route          +0.06     0          +0.15      0         --     --
R012  dpm (trial)                 global route          -0.10     -0.2       +0.15      0         --     --
R012  dpm_chan                    GDS, SIGNOFF PASS     +0.03     0          +0.16      0         0      98,025
R012  dpm                         clock tree, repair    +0.13     0          +0.15      --        --     291,630
R012  dpm                         global route          +0.05     0          +0.15      0         --     302,035
R012  dpm                         GDS, full sign-off    +0.11     0          +0.14      0         0      310,870
R012  dpm (repair round v3)       sign-off to LVS       +0.02     0          +0.12      --        --     --
R012  dpm (repair round v4)       partial sign-off      +0.16     0          +0.12      --        --     --
R013  dpm_chan                    GDS, SIGNOFF PASS     +0.03     0          +0.16      0         0      98,025
R013  dpm                         global route          +0.06     0          +0.15      0         --     307,164
R013  dpm                         GDS, full sign-off    -0.06     -0.12      +0.11      0         0      313,307
R013  dpm (repair round)          partial sign-off      -0.21     -0.64      --         --        --     --
R014  dpm_chan                    GDS, SIGNOFF PASS     +0.18     0          +0.16      0         0      97,539
R014  dpm                         global route          +0.04     0          +0.15      0         --     --
R014  dpm                         GDS, full sign-off    -0.18     -0.34      +0.12      0         0      314,060
R014  dpm (repair round)          GDS, full sign-off    +0.11     0          +0.15      0         0      314,328
R015  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R015  dpm                         GDS, slack check      -0.14     -0.26      +0.12      0         --     --
R015  dpm (repair round)          GDS, SIGNOFF PASS     +0.10     0          +0.14      0         0      312,905
R016  dpm_eco (on R014's top)     GDS, full sign-off    -0.81     -1.66      +0.15      --        0      315,739
R017  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R017  dpm (repair round)          GDS, SIGNOFF PASS     +0.10     0          +0.14      0         0      312,905
R018  dpm_eco (on R017's top)     GDS, SIGNOFF PASS     +0.10     0          +0.14      --        0      314,387
R019  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R019  dpm (repair round)          GDS, SIGNOFF PASS     +0.10     0          +0.14      0         0      312,905
R019  dpm_eco                     GDS, SIGNOFF PASS     +0.10     0          +0.14      --        0      314,387
R020  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R020  dpm (repair round)          GDS, SIGNOFF PASS     +0.13     0          +0.15      0         0      313,018
R020  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     314,072
R020  dpm_eco                     GDS, electrical fail  +0.12     0          +0.15      --        0      314,528
R021  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R021  dpm (repair round)          GDS, SIGNOFF PASS     +0.13     0          +0.15      0         0      313,018
R021  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     314,190
R021  dpm_eco                     GDS, SIGNOFF PASS     +0.14     0          +0.15      --        0      314,658
R022  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.17      0         0      97,510
R022  dpm (repair round)          GDS, SIGNOFF PASS     +0.13     0          +0.15      0         0      313,018
R022  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     314,190
R022  dpm_eco                     GDS, SIGNOFF PASS     +0.14     0          +0.15      --        0      314,658
R024  dpm_eco (ECO try 3)         GDS, sign-off (1)     +0.13     0          +0.15      --        0      314,710
R025  dpm_chan (new budgets)      GDS, SIGNOFF PASS     +0.15     0          +0.16      0         0      97,450
R025  dpm (repair round)          GDS, sign-off (2)     +0.11     0          +0.15      --        0      315,490
R026  dpm_chan                    GDS, SIGNOFF PASS     +0.25     0          +0.06      0         0      98,152
R026  dpm (repair round)          GDS, SIGNOFF PASS     +0.13     0          +0.15      0         0      314,517
R026  dpm_eco                     GDS, sign-off (3)     +0.11     0          +0.14      --        0      315,980
R027  dpm_chan                    GDS, SIGNOFF PASS     +0.25     0          +0.06      0         0      98,152
R027  dpm (repair round)          GDS, SIGNOFF PASS     +0.13     0          +0.15      0         0      314,517
R027  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     315,548
R027  dpm_eco                     GDS, SIGNOFF PASS     +0.11     0          +0.14      --        0      315,981
R028  dpm_chan                    GDS, SIGNOFF PASS     +0.15     0          +0.06      0         0      97,707
R028  dpm (repair round)          GDS, SIGNOFF PASS     +0.05     0          +0.11      0         0      311,270
R028  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     312,403
R028  dpm_eco                     GDS, SIGNOFF PASS     +0.03     0          +0.11      --        0      312,884
R029  dpm_chan (first build)      GDS, sign-off failed  -0.01     -0.06      +0.05      0         0      97,552
R029  dpm_chan                    GDS, SIGNOFF PASS     +0.21     0          +0.05      0         0      97,604
R029  dpm (repair round)          GDS, SIGNOFF PASS     +0.12     0          +0.13      0         0      309,629
R029  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     310,650
R029  dpm_eco                     GDS, SIGNOFF PASS     +0.11     0          +0.13      --        0      311,100
R030  dpm_chan                    GDS, SIGNOFF PASS     +0.22     0          +0.04      0         0      97,580
R030  dpm (repair round)          GDS, sign-off failed  +0.15     0          +0.05      0         0      311,090
R031  dpm (repair round)          GDS, SIGNOFF PASS     +0.15     0          +0.05      0         0      311,100
R031  dpm_eco_a (ECO A alone)     GDS, partial check    --        --         --         --        --     312,150
R031  dpm_eco                     GDS, SIGNOFF PASS     +0.15     0          +0.05      --        0      312,680
====  ==========================  ====================  ========  =========  =========  ========  =====  ===========

A dash means the stage that gives the figure was not reached. R004's partition
row is measured after the post-tree repair with flow/scripts/report_paths.tcl
(0.00 means no violation); its top global-route row uses the stock trial tree.
R005's figures are the sign-off run's, with extracted parasitics at every corner;
its DRC count is the router's and the kit deck's, both zero, as are R008's and
R009's. R009's setup and hold are sign-off's too (setup at ss_100C_1v60, hold at
ff_n40C_1v95), and its area is the flow's final report. R010's top rows count the top
level's own standard cells; its sign-off row has sign-off's figures (setup and
its TNS at ss_100C_1v60 in func mode, all on scan ports, hold at ff_n40C_1v95,
cell area as sign-off counts it). R011 is R010 rebuilt from the fixed RTL,
stopped after global routing. R012 is the first run of ``make signoff`` as one
command; its trial row is the top against R010's partition views, with the
trial's own TNS, and its sign-off rows have sign-off's figures, as for R009 and
R010. The repair rounds' rows come from sign-off runs that were stopped or
partial, with the open trunk nets left without parasitics. R013 rebuilt both
levels with the level targets of the Makefile; its global-route area leaves
out the tap cells, as sign-off's cell area does, and its repair-round row is
sign-off's slack check of a result with two open trunk nets. R014 is the
second run of ``make signoff`` as one command, without the repair round,
which ran after it on the same build; its rows have sign-off's figures. R015
is the third; it stopped at the repair round, which then ran by hand on the
same build. Its flow row is sign-off's slack check of the flow's top, and its
other rows have sign-off's figures. R016 is the ECO revision on R014's
signed-off top, with sign-off's figures. R019 is the first ``make signoff``
that ran to its end with the ECO revision, and all its rows have sign-off's
figures. R020 rebuilt the top with supply pins at the strap ends and made
ECO A and ECO B as rounds of their own, stage by stage in one build; ECO A's
row is its check of logic, placement, bench and goals only. R021 is the release run:
``make release`` from a clean clone through its ``make signoff`` part, with
the release bars run by hand on its build; its base is identical to R020's.
R022 is ``make release`` as one command from a clean clone, release bars included; its databases are identical to R021's. R023 measured R022's databases only (no row). R024's ECO revision was built on R022's base; (1) its sign-off failed lvs, levels and record only because the development build's partition GDS postdates the partition's sign-off. R025 rebuilt the base with the new partition budgets at THREADS=6; (2) its top failed sign-off's antenna check on one net; its worst removal check is +0.01 ns. R026 rebuilt both levels with the top timed through the partition's budget view (partition at THREADS=6, the rest at THREADS=8), outside a release run and without --record; (3) its ECO revision's sign-off passed 31 checks and failed only record, because the development copy's runs/signoff.csv held the figures of an earlier run of that level in the same copy, which had stopped for want of its databases; a run with --record writes them. R027 is ``make release`` of release 1.1 as one command from a clean clone at THREADS=8, release bars and hand-off included; its databases are identical to R026's, and its figures are its own recorded runs'. Release 1.0 is commit f4fe75f, signed off by R022; release 1.1 is commit d5b0b3d, signed off by R027. R028 lays both levels out again after the RTL change of commit e8ef79f (see RTL freeze), stage by stage in a clean clone (its record gives the steps and commits); it is no release run, and its rows are its recorded sign-off runs. R029 lays both levels out again with the partition's ports changed (its record gives the steps); its first partition build failed sign-off setup and was rebuilt from the clock tree, and its rows but that one are its recorded sign-off runs. R030 lays both levels out again with the hold budget view and the top's pin stubs held, as make signoff; its top failed sign-off's electrical check on one SRAM output, and it was stopped in the ECO rounds. R031 runs make signoff's steps from the top's repair round on again, one recipe at a time, on R030's partition and routed top (not one make signoff run); its rows are its recorded sign-off runs, and its flow row is sign-off's slack check of R030's routed top before the round. R006 and R007 were stopped after the third routing pass, too early
(R006 says why). R003's partition
figures after its tree are the flow's report from before its post-tree repair
(the repair did not exist yet); R003 explains them.

RTL freeze
----------

The RTL is frozen at commit bc34d70, after the changes that
R010 and its bench findings called for: the host lanes' clock enable, three
registers reset for the four-state check, and the sequencer's part offer. From
then on an RTL change needs a reason from a report, a review or a failing test,
written in its commit and here. Coverage at the freeze: 99.5% of lines and 99.1%
of branches, which CI checks from now on.

Commit e8ef79f changes rtl/dpm_chan_rx.sv, rtl/dpm_chan_ring.sv and
rtl/dpm_chan.sv: a formatter word taken while the channel held no read part,
such as the rest of a sector cut by a core reset, was kept and became word 0 of
the channel's next read part. The failing sequence is in the core reset run of
the bench, which fails on the design before the change; run R028 lays it out.

Top-level burn-down
-------------------

Global routing of the top had no overflow in any build (15.2% of the tracks in use in R010, 14.84% in
R015), so its closure was one of timing and antennas. The following table gives each decisive result.

===============  ===========  ===========  ===========  ===========  ===========  ============  ===========
Run              WNS (ns)     TNS (ns)     Hold (ns)    Overflow     DRC          Antenna nets  Area (um2)
===============  ===========  ===========  ===========  ===========  ===========  ============  ===========
R010 flow        -2.09        -6.79        +0.14        0            0            0             290,385
R012 flow        +0.11        0            +0.14        0            0            3             310,870
R012 round (v4)  +0.16        0            +0.12        --           --           3             --
R013 flow        -0.06        -0.12        +0.11        0            0            6             313,307
R013 round       -0.21        -0.64        --           --           --           4             --
R014 flow        -0.18        -0.34        +0.12        0            0            0             314,060
R014 round       +0.11        0            +0.15        0            0            0             314,328
R015 flow        -0.14        -0.26        +0.12        0            --           0             --
R015 round       +0.10        0            +0.14        0            0            0             312,905
R016 ECO         -0.81        -1.66        +0.15        --           0            0             315,739
R018 ECO         +0.10        0            +0.14        --           0            0             314,387
R019 round       +0.10        0            +0.14        0            0            --            312,905
R019 ECO         +0.10        0            +0.14        --           0            --            314,387
R020 round       +0.13        0            +0.15        0            0            0             313,018
R020 ECO         +0.12        0            +0.15        --           0            0             314,528
R021 ECO         +0.14        0            +0.15        --           0            0             314,658
R024 ECO         +0.13        0            +0.15        --           0            0             314,710
R025 round       +0.11        0            +0.15        --           0            1             315,490
R026 flow        -0.03        --           +0.12        0            --           --            --
R026 round       +0.13        0            +0.15        0            0            0             314,517
R026 ECO         +0.11        0            +0.14        --           0            0             315,980
R028 flow        -0.14        --           +0.11        0            --           --            --
R028 round       +0.05        0            +0.11        0            0            0             311,270
R028 ECO         +0.03        0            +0.11        --           0            0             312,884
R029 flow        -0.06        --           +0.10        0            --           --            --
R029 round       +0.12        0            +0.13        0            0            0             309,629
R029 ECO         +0.11        0            +0.13        --           0            0             311,100
R030 round       +0.15        0            +0.05        0            0            0             311,090
R031 flow        +0.01        --           +0.05        0            --           --            --
R031 round       +0.15        0            +0.05        0            0            0             311,100
R031 ECO         +0.15        0            +0.05        --           0            0             312,680
===============  ===========  ===========  ===========  ===========  ===========  ============  ===========

Setup and TNS (func mode, ss_100C_1v60), hold (ff_n40C_1v95), DRC markers and area (cells of the top
level alone) are sign-off's figures, rounded as in the table of Runs. The R012 and R013 round rows come
from partial sign-off runs with open trunk nets, and the R015 flow row from sign-off's slack check alone.
Overflow is the flow's global-routing report. Antenna nets are sign-off's count, except for the R015 flow
top, where the flow's diode round gives it. The records give no overflow for the R012 and R013 rounds or
the ECO revisions, no DRC count or area for those rounds and the R015 flow top, no hold for the R013
round, and no antenna count for R019, although its sign-off passed the antenna check on the base and the
ECO revision. R020's and R021's antenna figures are sign-off's passing antenna check. R021's base rows equal R020's (identical databases), so the burn-down table lists only its ECO revision. R022 has no row, since its databases are identical to those of R021. R024's ECO revision is built on R022's base; R025's round is a trial rebuild of the base at THREADS=6 with the new partition budgets, and its hold figure is the worst hold check (its worst removal check is +0.01 ns). R026's flow row is sign-off's slack check of the routed top before its repair round, through the flow's views; its ECO row is that revision's sign-off run. R027 has no row, since its databases are identical to those of R026 (its recorded sign-off gives the same figures). R017 has no row, since its databases are identical to those of R015.

The steps were as follows:

- R010 missed setup on scan ports only, because the flow mode gave the test ports 0 ns where the
  specification gives 10 ns in func mode, and the flow mode now keeps 10 ns on scan_in and scan_out.
- R012 met setup once the scan budgets were derived again, port buffers moved beside their pins and
  clock leaves were cut to 250 um, but one APB clock leaf, scan_out[11] slew and antennas still failed.
- The R012 closure round (v4) took the trunk's double-width rule off and put repeaters on slow output
  ports, which passed slack but left clock_gate_feed_en_net open and kept the round out of make signoff.
- R013 added a leaf slew guard and a second antenna repair after global routing, which cleared the
  clock slew, but nets into u_chan1 pins stayed over the antenna ratio and three scan_out paths missed.
- The R013 round shortened the port paths with repeaters, but two trunk nets that carried diodes came
  out open and moved the clock reference of the port budgets, costing 0.16 ns of required time.
- R014 stitched the chains after pin placement, stated pin antenna areas in the partition abstract and
  gave the partition's scan_in a 0.1 ns minimum delay, leaving one miss into host lane 1's clock gate.
- The R014 round routed the trunk's 37 nets again whole and upsized each logic cell under the margin on
  sign-off's parasitics, which gave the first SIGNOFF PASS of the top.
- R015 raised the partition's status input budget from 6.3 to 6.6 ns against the flat miss into channel 1's
  ring clock gate, and the flow's top missed again at host lane 0's clock gate.
- The R015 round stopped on a pin without access (DRT-1231) and passed on a second run with that net rerouted.
- The R016 ECO revision on R014's top put ECO A's hold (three stages, twelve compare loads) on the path
  from host lane 1's bank register, and ECO B's decode broke the slew and capacitance limits.
- The R018 ECO revision on R017's base resized cells on the ECO's paths before routing and after extraction.
- R019 ran make signoff to its end as one command and rebuilt the base with files identical to R017's.
- The R019 ECO revision, built inside the same command, gave the figures of R018.
- R020 fed the supply only at the met5 strap ends, which changed the routed top, and its
  repair round ended 37 ps better than R019's.
- The R020 ECO revision, made as two rounds, passed timing but failed the slew and capacitance limits
  on two long nets of ECO A.
- The R021 ECO revision taps channel 1's grant at the arbiter ahead of its repeaters, so no long net
  is loaded or routed again; it passed every check, and R021's base repeated R020's databases.
- The R024 ECO revision timed the partition through its budget view, which kept channel 1's grant
  within its budget.
- The R025 round left one antenna violation after routing the trunk again, and its top missed the
  budget of channel 1's lane request by 0.430 ns through the flow's view of the partition.
- R026 timed the top's flow and repair round through the budget view too, which kept every partition
  pin within its budget, and its repair round no longer takes the platform's dont-use cells.
- R027 built release 1.1 with make release from a clean clone; its databases repeat R026's, every level
  passes under the release bars, and both hand-off folders pass their check.
- R028 rebuilt both levels after the channel's change; its top's repair round took -0.138 ns to +0.053 ns,
  and the ECO rounds needed a chain successor found behind a repair buffer, scan inputs left out of ECO A's
  moved loads and repeaters on ECO B's two long read data nets.
- R029 rebuilt both levels with each partition port's buffer beside its pin and the pins' stubs stated
  in the abstract's antenna areas; its partition needed a setup margin of 0.25 ns, its top's repair
  round took -0.056 ns to +0.122 ns, and the hold budget of u_chan1/scan_in[0] is missed by 7 ps.
- R030 timed the partition's hold through a fast budget view, put delay cells ahead of partition inputs
  under their hold budget, gave the status inputs a -0.1 ns minimum and held the top's pin stubs; every
  partition pin kept its budget, but one SRAM output ended over its capacitance limit after routing.
- R031 buffered that SRAM output in the repair round; every level gives SIGNOFF PASS and every own
  check of both revisions passes, in steps run one at a time on R030's build.
