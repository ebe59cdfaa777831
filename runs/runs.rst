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
figures. R006 and R007 were stopped after the third routing pass, too early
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
