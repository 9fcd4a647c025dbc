Runs
====

Each run that decided something is listed below in the order in which it was made, with a record of its own where it
changed the design or the flow. Slack is at ``ss_100C_1v60`` unless marked (ff: ``ff_n40C_1v95``). Placement figures use
estimated wires and ideal clocks, routed figures extracted parasitics and the built tree. Cell area is standard cells
without fill, on a 7.72 mm\ :sup:`2` core.

====  ==============  =========  =========  =====  =============  ============  ===  ===========  ===================
Run   Source          Stage      WNS (ns)   TNS    Hold WNS (ns)  Overflow      DRC  Cells (mm2)  Record
====  ==============  =========  =========  =====  =============  ============  ===  ===========  ===================
P0    before 4186071  placement  +0.324     0      +0.225         0% over 100%  --   1.185        placement.rst
S1    4186071         synthesis  +0.11 est  --     --             --            --   0.836        trial_synthesis.rst
R1    4186071         placement  +0.347     0      +0.314         0% over 100%  --   1.181        placement.rst
R2    4186071         GDS        +0.482     0      +0.121 ff      3,186 tracks  0    1.265        routing.rst
SO1   a later layout  sign-off   +0.562     --     +0.123 ff      --            0    --           routing.rst
R9    48422ad         GDS        +0.446     0      +0.096 ff      7 tracks      0    1.290        routing.rst
SO2   R9              sign-off   +0.507     --     +0.115 ff      --            0    --           routing.rst
R10   0348833, trial  GDS        +0.450     0      +0.100 ff      8 tracks      0    1.293        clock_slew.rst
R11   0348833, trial  GDS        +0.458 B   0      +0.124 ff      2 tracks      0    1.317        clock_slew.rst
R12   0348833, trial  GDS        +0.589 B   0      +0.129 ff      3 tracks      0    1.300        clock_slew.rst
R13   0348833, trial  GDS        +0.462 B   0      +0.109 ff      2 tracks      0    1.321        clock_slew.rst
R14   0348833, trial  GDS        +0.080 B   0      +0.064 ff      2 tracks      0    1.313        clock_slew.rst
R15   0348833, trial  GDS        +0.031     0      +0.123 ff      23 tracks     0    1.402        clock_slew.rst
R16   0348833, trial  GDS        -0.675     -1.9   +0.109 ff      15 tracks     0    1.381        clock_slew.rst
R17   0348833, trial  GDS        +0.155     0      +0.119 ff      1,285 tracks  0    1.315        feed_placement.rst
R18   0348833, trial  GDS        +0.082     0      +0.118 ff      40 tracks     0    1.321        feed_placement.rst
R19   0348833, trial  GDS        +0.457     0      +0.104 ff      158 tracks    0    1.295        clock_slew.rst
R20   0348833, trial  GDS        +0.459     0      +0.104 ff      131 tracks    0    1.296        clock_slew.rst
SO4   R9 (a5d4905)    sign-off   +0.507     --     +0.115 ff      --            0    1.290        signoff_whole.rst
R21   e17fc18         GDS        +0.457     0      +0.104 ff      158 tracks    0    1.295        clock_slew.rst
R22   e17fc18, trial  GDS        +0.457     0      +0.125 ff      158 tracks    0    1.295        clock_slew.rst
R23   897fd5b         GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        clock_slew.rst
SO5   R23 (897fd5b)   sign-off   +0.512     --     +0.123 ff      --            0    1.295        signoff_whole.rst
SO6   R23 (897fd5b)   DRC        --         --     --             --            0    --           signoff_whole.rst
B1    R23, trial      GDS        +0.376 B   0      +0.126 ff      --            0    --           revb.rst
B2    R23, trial      GDS        +0.024 B   0      +0.125 ff      --            0    --           revb.rst
B3    R23, trial      GDS        +0.122 B   0      +0.125 ff      --            0    --           revb.rst
SO7   B3              sign-off   --         --     --             --            --   --           revb.rst
B4    ddc4289         GDS        +0.121 B   0      +0.125 ff      --            0    1.296        revb.rst
SO8   B4              sign-off   --         --     --             --            --   --           revb.rst
B5    560efb2         GDS        +0.121 B   0      +0.125 ff      --            0    1.296        revb.rst
SO9   B5 (560efb2)    sign-off   +0.118 B   --     +0.123 ff      --            0    1.296        signoff_whole.rst
SO10  R23 (074ea47)   release    +0.512     --     +0.123 ff      --            0    1.295        signoff_whole.rst
R24   8afde6a         GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.0.rst
SO11  R24 (8afde6a)   sign-off   +0.512     --     +0.123 ff      --            0    1.295        release_1.0.rst
SO12  R24 (8afde6a)   release    +0.512     --     +0.123 ff      --            0    1.295        release_1.0.rst
B6    8afde6a         GDS        +0.121 B   0      +0.125 ff      --            0    1.296        release_1.0.rst
SO13  B6 (8afde6a)    sign-off   +0.118 B   --     +0.123 ff      --            0    1.296        release_1.0.rst
SO14  B6 (8afde6a)    release    +0.118 B   --     +0.123 ff      --            0    1.296        release_1.0.rst
R25   1.1, trial      placement  -5.958     --     --             8% over 100%  --   1.252        release_1.1_layout
R26   1.1, trial      placement  -3.183     --     --             28% > 100%    --   1.255        release_1.1_layout
R27   1.1, trial      placement  -1.732     --     --             1% over 100%  --   1.115        release_1.1_layout
R28   1.0, switch     GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R29   1.1, trial      global r.  --         --     --             10,549 tr.    --   --           release_1.1_layout
R30   1.1, trial      global r.  --         --     --             4,090 tracks  --   --           release_1.1_layout
R31   1.1, trial      global r.  --         --     --             3,052 tracks  --   --           release_1.1_layout
R32   1.1, trial      global r.  -0.658 p   --     --             11,059 tr.    --   1.213 p      release_1.1_layout
R33   1.1, trial      global r.  --         --     --             26,865 tr.    --   --           release_1.1_layout
R34   1.1, trial      global r.  -1.078 p   --     --             3,429 tracks  --   1.169 p      release_1.1_layout
R35   1.1, trial      GDS        -4.996     -692   -0.037 ff      203 tracks    0    1.341        release_1.1_layout
R36   1.1, trial      slew ECO   -4.577     --     --             144 tracks    0    --           release_1.1_layout
R37   1.1, trial      slew ECO   -2.416     --     --             138 tracks    0    --           release_1.1_layout
R38   1.0, final      GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R39   1.1, trial      global r.  --         --     --             137 tracks    --   --           release_1.1_layout
R40   1.1, trial      placement  --         --     --             --            --   --           release_1.1_layout
R41   1.1, trial      slew ECO   -4.361     --     --             1,281 tracks  0    --           release_1.1_layout
R42   1.1, trial      slew ECO   -1.523     --     --             4,410 tracks  0    --           release_1.1_layout
R43   1.1, trial      GDS        -3.286     -149   +0.069 ff      441 tracks    0    1.353        release_1.1_layout
R44   1.0, final      GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R45   1.1, trial      global r.  -2.204 p   --     --             1,804 tracks  --   --           release_1.1_layout
R46   1.1, trial      slew ECO   -4.404     --     --             2,385 tracks  --   --           release_1.1_layout
R47   1.1, trial      GDS        -3.286     -149   +0.069 ff      441 tracks    0    1.353        release_1.1_layout
SO15  R47, trial      power      --         --     --             --            --   --           release_1.1_layout
R48   1.0, trial      global r.  +0.480     0      --             --            --   1.295        release_1.1_layout
R49   1.0, trial      GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R50   1.0, final      GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R51   1.0, trial      GDS        +0.536     0      +0.067 ff      43 tracks     0    1.304        release_1.1_layout
B7    R50, trial      GDS        +0.278 B   0      +0.125 ff      --            0    --           release_1.1_layout
SO16  B7, trial       sign-off   +0.194 B   --     +0.122         --            0    --           release_1.1_layout
R52   1.0, trial      GDS        +0.311     0      +0.069 ff      213 tracks    0    1.314        release_1.1_layout
B8    R52, trial      GDS        +0.274 B   0      +0.062 ff      --            0    --           release_1.1_layout
R53   1.1, trial      global r.  -1.632     --     --             stopped       --   --           release_1.1_layout
R54   1.0, trial      GDS        +0.224 r   0      +0.100 ff      283 tracks    0    1.287        release_1.1_layout
B9    R54, trial      GDS        +0.255 B   0      +0.122 ff      --            0    --           release_1.1_layout
SO17  R54, trial      sign-off   +0.291     --     +0.122         --            --   --           release_1.1_layout
SO18  B9, trial       sign-off   +0.295 B   --     +0.122         --            --   --           release_1.1_layout
R55   1.0, trial      GDS        +0.386     0      +0.125 ff      400 tracks    0    1.304        release_1.1_layout
R56   1.0, trial      GDS        +0.446     0      +0.100 ff      7 tracks      0    1.291        release_1.1_layout
R57   1.0, trial      GDS        +0.459     0      +0.124 ff      3 tracks      0    1.307        release_1.1_layout
R58   1.0, trial      GDS        +0.456     0      +0.099 ff      105 tracks    0    1.295        release_1.1_layout
R59   1.0, final      GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R60   1.1, trial      GDS        -7.894 r   -1289  +0.053 ff      320 tracks    0    1.338        release_1.1_layout
R61   1.0, trial      GDS        +0.472 r   0      +0.135 ff      283 tracks    0    1.300        release_1.1_layout
B10   R61, trial      GDS        +0.279 B   0      +0.140 ff      --            0    --           release_1.1_layout
SO19  R61, trial      sign-off   +0.373     --     +0.141         --            --   --           release_1.1_layout
R62   1.0, trial      GDS        +0.471 r   0      +0.100 ff      283 tracks    0    1.288        release_1.1_layout
B11   R62, trial      GDS        +0.432 B   0      --             --            0    --           release_1.1_layout
SO20  R62, trial      sign-off   +0.375     --     +0.122         --            --   --           release_1.1_layout
SO21  B11, trial      sign-off   +0.338 B   --     +0.122         --            --   --           release_1.1_layout
R63   1.0, trial      slew ECO   +0.431 r   --     --             283 tracks    --   --           release_1.1_layout
R64   1.0, trial      GDS        +0.477     0      +0.115 ff      363 tracks    0    1.288        release_1.1_layout
SO22  R64, trial      sign-off   +0.406     --     +0.099         --            0    --           release_1.1_layout
B12   R64, trial      GDS        +0.470 P   0      --             --            0    --           release_1.1_layout
R65   1.0, trial      GDS        +0.470     0      +0.111 ff      41 tracks     0    1.291        release_1.1_layout
R66   1.0, trial      GDS        +0.459     0      +0.118 ff      41 tracks     0    1.319        release_1.1_layout
R67   1.0, trial      GDS        +0.462     0      +0.117 ff      41 tracks     0    1.313        release_1.1_layout
R68   1.0, trial      GDS        +0.459     0      +0.117 ff      41 tracks     0    1.318        release_1.1_layout
R69   1.0, trial      GDS        +0.449     0      +0.128 ff      20 tracks     0    1.302        release_1.1_layout
R70   1.0, trial      GDS        +0.455     0      +0.111 ff      41 tracks     0    1.290        release_1.1_layout
SO23  R70, trial      sign-off   +0.429     --     +0.115         --            0    --           release_1.1_layout
B13   R70, trial      GDS        +0.413 P   0      --             --            0    --           release_1.1_layout
SO24  B13, trial      sign-off   +0.317 B   --     +0.115         --            --   --           release_1.1_layout
R71   1.0, trial      GDS        +0.443     0      +0.111 ff      41 tracks     0    1.290        release_1.1_layout
SO25  R71, trial      sign-off   +0.363     --     +0.111         --            --   --           release_1.1_layout
R72   1.0, trial      GDS        +0.443     0      +0.111 ff      41 tracks     0    1.290        release_1.1_layout
R73   1.0, trial      GDS        +0.563     0      +0.129 ff      41 tracks     0    1.291        release_1.1_layout
B14   R73, trial      GDS        +0.400 P   0      --             --            0    --           release_1.1_layout
SO26  R73, trial      sign-off   +0.466     --     +0.123         --            0    --           release_1.1_layout
R74   1.0, trial      GDS        +0.564     0      +0.130 ff      41 tracks     0    1.310        release_1.1_layout
R75   1.0, trial      GDS        +0.701     0      +0.118 ff      41 tracks     0    1.293        release_1.1_layout
B15   R75, trial      GDS        +0.377 P   0      --             --            0    --           release_1.1_layout
SO27  R75, trial      sign-off   +0.610     --     +0.124         --            0    --           release_1.1_layout
SO28  B15, trial      sign-off   +0.215 B   --     +0.124         --            --   --           release_1.1_layout
R76   1.0, trial      GDS        +0.702     0      +0.118 ff      41 tracks     0    1.293        release_1.1_layout
R77   1.0, trial      GDS        +0.724     0      +0.119 ff      34 tracks     0    1.308        release_1.1_layout
R78   1.1             GDS        +0.701     0      +0.118 ff      41 tracks     0    1.293        release_1.1_layout
R79   1.1 fenced      GDS        -6.161     -1063  +0.003 ff      320 tracks    0    1.340        release_1.1_layout
R80   1.1, trial      GDS        +0.762     0      +0.124 ff      2 tracks      0    1.294        release_1.1_layout
SO29  R80, trial      sign-off   --         --     --             --            --   --           release_1.1_layout
B16   R80, trial      GDS        +0.305 P   0      --             --            --   --           release_1.1_layout
R81   1.1, trial      GDS        +0.734     0      +0.122 ff      55 tracks     0    1.287        release_1.1_layout
SO30  R81, trial      sign-off   --         --     --             --            --   --           release_1.1_layout
B17   R81, trial      GDS        +0.483 P   0      --             --            --   --           release_1.1_layout
R82   1.1, trial      GDS        +0.737     0      +0.114 ff      220 tracks    0    1.286        release_1.1_layout
R83   1.1, trial      GDS        +0.728     0      +0.115 ff      8 tracks      0    1.287        release_1.1_layout
R84   R75, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R85   R80, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R86   R81, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R87   R80, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R88   R81, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R89   1.1, trial      GDS        +0.729     0      +0.130 ff      108 tracks    --   --           release_1.1_layout
R90   R81, trial      GDS        +0.735     0      +0.129 ff      55 tracks     0    1.289        release_1.1_layout
SO31  R90, trial      sign-off   +0.678     --     +0.126         --            0    --           release_1.1_layout
B18   R90, trial      GDS        +0.464 P   0      --             --            --   --           release_1.1_layout
R91   R81, trial      GDS        +0.746     0      +0.129 ff      55 tracks     --   1.289        release_1.1_layout
B19   R91, trial      GDS        +0.465 P   0      --             --            --   --           release_1.1_layout
R92   R81, trial      GDS        +0.731     0      +0.129 ff      55 tracks     0    1.289        release_1.1_layout
SO32  R92, trial      sign-off   --         --     --             --            --   --           release_1.1_layout
B20   R92, trial      GDS        +0.485 P   0      --             --            --   --           release_1.1_layout
SO33  B20, trial      sign-off   +0.283 B   --     +0.127         --            --   --           release_1.1_layout
R93   R81, trial      GDS        +0.758     0      +0.129 ff      55 tracks     0    1.289        release_1.1_layout
B21   R93, trial      GDS        +0.468 P   0      --             --            --   --           release_1.1_layout
R94   1.1             GDS        +0.758     0      +0.129 ff      55 tracks     0    1.289        release_1.1_layout
SO34  R93, trial      sign-off   +0.681     --     +0.126         --            0    --           release_1.1_layout
SO35  B21, trial      sign-off   +0.275 B   --     +0.127         --            --   --           release_1.1_layout
R95   R81, trial      GDS        +0.735     0      +0.129 ff      55 tracks     --   --           release_1.1_layout
R96   R81, trial      GDS        +0.758     0      +0.129 ff      55 tracks     0    1.291        release_1.1_layout
SO36  R96, trial      sign-off   +0.682     --     +0.126         --            0    --           release_1.1_layout
B22   R96, trial      GDS        +0.338 P   0      --             --            --   --           release_1.1_layout
R97   R81, trial      GDS        +0.758     0      +0.129 ff      55 tracks     0    1.290        release_1.1_layout
B23   R97, trial      GDS        +0.314 P   0      --             --            --   --           release_1.1_layout
SO37  R97, trial      sign-off   +0.682     --     +0.126         --            0    --           release_1.1_layout
SO38  B23, trial      sign-off   +0.183 B   --     +0.127         --            --   --           release_1.1_layout
R98   1.1             GDS        +0.758     0      +0.129 ff      55 tracks     0    1.289        release_1.1_layout
R99   R93, trial      GDS        +0.643     0      +0.134 ff      55 tracks     0    1.251        release_1.1_layout
SO39  R99, trial      sign-off   +0.589     --     +0.127         --            --   --           release_1.1_layout
R100  R93, trial      GDS        +0.743     0      +0.123 ff      55 tracks     0    1.251        release_1.1_layout
R101  R93, trial      GDS        +0.736     0      +0.132 ff      55 tracks     0    1.260        release_1.1_layout
SO40  R101, trial     sign-off   +0.577     --     +0.126         --            --   --           release_1.1_layout
R102  R93, trial      GDS        +0.734     0      +0.134 ff      55 tracks     0    1.261        release_1.1_layout
R103  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R104  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R105  R93, trial      GDS        +0.756     0      +0.128 ff      55 tracks     0    1.261        release_1.1_layout
B105  R105, trial     GDS        +0.500 P   0      --             --            --   --           release_1.1_layout
R106  R93, trial      GDS        +0.730     0      +0.130 ff      55 tracks     0    1.265        release_1.1_layout
R107  R93, trial      GDS        +0.721     0      +0.130 ff      55 tracks     0    1.264        release_1.1_layout
R108  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R109  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R110  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R111  R93, trial      slew ECO   --         --     --             --            --   --           release_1.1_layout
R112  R93, trial      GDS        +0.726     0      +0.124 ff      55 tracks     0    1.267        release_1.1_layout
R113  R93, trial      GDS        +0.726     0      +0.124 ff      55 tracks     0    1.267        release_1.1_layout
R114  R112, trial     GDS        +0.745     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
R115  R112, trial     GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
SO41  R115, trial     sign-off   +0.649     --     +0.122         --            --   --           release_1.1_layout
B115  R115, trial     GDS        +0.252 P   0      --             --            --   --           release_1.1_layout
R116  1.1             stopped    --         --     --             --            --   --           release_1.1_layout
R117  1.0             GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R118  R112, trial     GDS        +0.741     0      +0.125 ff      55 tracks     0    1.265        release_1.1_layout
R119  R112, trial     GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
R120  1.0             GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
R121  1.1             GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
SO42  R119, trial     sign-off   +0.649     --     +0.122         --            0    --           release_1.1_layout
B119  R119, trial     GDS        +0.368 P   0      --             --            --   --           release_1.1_layout
SO43  B119, trial     sign-off   +0.248 B   --     +0.122         --            --   --           release_1.1_layout
R122  R112, trial     GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
R123  R112, trial     slew ECO   --         --     --             --            --   --           release_1.1_layout
R124  R112, trial     GDS        +0.744     0      +0.098 ff      55 tracks     0    1.267        release_1.1_layout
R125  R112, trial     GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
SO44  R125, trial     sign-off   +0.649     --     +0.124         --            --   --           release_1.1_layout
B125  R125, trial     GDS        +0.288 P   0      --             --            --   --           release_1.1_layout
SO45  B125, trial     sign-off   +0.200 B   --     +0.124         --            --   --           release_1.1_layout
R126  1.1             GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_layout
SO46  R125, trial     sign-off   +0.649     --     +0.124         --            0    1.267        release_1.1_layout
R127  1.0             GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
B126  1.1             GDS        +0.288 P   0      --             --            --   --           release_1.1_layout
B127  R125, trial     GDS        +0.288 P   0      --             --            --   --           release_1.1_layout
B129  R125, trial     GDS        +0.266 P   0      --             --            --   --           release_1.1_layout
SO47  B129, trial     sign-off   +0.153 B   --     +0.124         --            --   --           release_1.1_layout
B130  R125, trial     GDS        +0.279 P   0      --             --            --   --           release_1.1_layout
B131  R125, trial     GDS        +0.311 P   0      --             --            --   --           release_1.1_layout
SO48  B131, trial     sign-off   +0.209 B   --     +0.124         --            --   --           release_1.1_layout
B132  R125, trial     GDS        +0.268 P   0      --             --            --   --           release_1.1_layout
B133  1.1             GDS        +0.311 P   0      --             --            --   --           release_1.1_layout
R128  1de39ef         GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        release_1.1_run1
SO49  R128            sign-off   +0.649     --     +0.124 ff      --            0    1.267        release_1.1_run1
SO50  R128            sign-off   +0.649     --     +0.124 ff      --            0    1.267        release_1.1_run1
B134  1de39ef         GDS        +0.311 P   0      --             --            --   --           release_1.1_run1
SO51  B134            sign-off   +0.209 B   --     +0.124 ff      --            0    1.269        release_1.1_run1
SO52  B134            sign-off   +0.209 B   --     +0.124 ff      --            0    1.269        release_1.1_run1
R129  1.0             GDS        +0.457     0      +0.105 ff      158 tracks    0    1.295        release_1.1_layout
B135  1.0             GDS        --         --     --             --            --   --           release_1.1_layout
R130  f2e225b         GDS        +0.740     0      +0.128 ff      55 tracks     0    1.267        port_reset_layout
R131  b276868, trial  GDS        +0.090     0      -0.114 ff      2 tracks      0    1.271        port_reset_layout
R132  trial           GDS        -5.653     -7717  -0.531 ff      37 tracks     0    1.330        port_reset_layout
R133  trial           GDS        -0.065     -0.2   +0.102 ff      37 tracks     0    1.330        port_reset_layout
R134  trial           GDS        +0.407     0      +0.015 ff      2 tracks      0    1.271        port_reset_layout
R135  trial           GDS        +0.353     0      +0.095 ff      2 tracks      0    1.270        port_reset_layout
R136  8f799f2         GDS        +0.417     0      +0.099 ff      2 tracks      0    1.271        port_reset_layout
R137  trial           GDS        +0.345     0      +0.082 ff      2 tracks      0    1.273        port_reset_layout
SO53  R136            sign-off   +0.360     --     +0.090 ff      --            0    1.271        port_reset_layout
B136  fbfff40         GDS        +0.195 P   0      --             --            --   --           port_reset_layout
SO54  B136            sign-off   -0.554 B   --     +0.090 ff      --            0    1.272        port_reset_layout
R138  c7d1e3b, trial  GDS        +0.675     0      +0.099 ff      2 tracks      0    1.273        port_reset_layout
B137  trial           GDS        +0.192 B   0      +0.099 ff      --            0    --           port_reset_layout
R139  5d88745         GDS        +0.675     0      +0.120 ff      2 tracks      0    1.273        port_reset_layout
B138  5d88745         GDS        +0.192 B   0      +0.121 ff      --            0    --           port_reset_layout
SO55  R139            sign-off   +0.660     --     +0.105 ff      --            0    1.273        port_reset_layout
SO56  B138            sign-off   +0.259 B   --     +0.105 ff      --            0    1.275        port_reset_layout
R140  622f1a9         GDS        +0.675     0      +0.120 ff      2 tracks      0    1.273        release_1.0.1
SO57  R140            sign-off   +0.660     --     +0.105 ff      --            0    1.273        release_1.0.1
SO58  R140            sign-off   +0.660     --     +0.105 ff      --            0    1.273        release_1.0.1
B139  622f1a9         GDS        +0.192 B   0      +0.121 ff      --            0    --           release_1.0.1
SO59  B139            sign-off   +0.259 B   --     +0.105 ff      --            0    1.275        release_1.0.1
SO60  B139            sign-off   +0.259 B   --     +0.105 ff      --            0    1.275        release_1.0.1
====  ==============  =========  =========  =====  =============  ============  ===  ===========  ===================

R1 to SO2 are of 2026-12-25 and R10 to SO14 of 2026-12-26. R10 to R16, R19 and R20 tried changes to the clock tree and R17 and R18 to
the feed stages' placement, on top of commit 0348833, and were not kept as such. SO4 is the whole sign-off run of ``make
signoff`` on R9's layout, rebuilt from commit a5d4905, and the first to pass. R21 took R19's rule into the flow,
and R22 (a trial) and R23 the clock slew ECO stage after routing. SO5 is the whole sign-off run of ``make signoff`` on R23,
whose project checks all passed too, and SO6 its DRC again with the density rules. B1 to B5 are revision B's change on
R23's routed database, with slack from the change script's own extraction, and SO7 to SO9 its sign-off runs (SO7 a
partial one). SO10 ran revision A's sign-off again with the release bars. R24 to SO14 are release 1.0, built by ``make release``
from a clean checkout of commit 8afde6a: R24 and B6 rebuild R23 and B5 byte for byte, SO11 and SO13 are the recorded
runs of ``make signoff`` for each revision, and SO12 and SO14 the runs with the release bars. B marks setup timed at the revision B port
budgets. SO1 and SO2 ran ``signoff run --only slack,electrical,clocks,routing,antenna``: SO1 failed ``electrical`` on
the slew of the ``test_mode`` net, and SO2 passed all five groups. SO3, a whole sign-off run on R9's layout, is recorded
in ``signoff_whole.rst``.

R25 to R46 are of 2026-12-26, after release 1.0. The runs marked 1.1 are trials of the release 1.1 layout plan (``make
... PLAN=1.1``, since R78 ``PLAN=1.1 LANE_FENCES=1``), each on the scripts of the moment, recorded in ``release_1.1_layout.rst``: p marks figures at
placement, and the slew ECO rows give the routed slack that the ECO read before its first round, since those runs were
stopped in it. R40 placed R35's settings again after a change of the scripts that must not move a cell, and gave the same
DEF. R28 and R38 rebuilt release 1.0's layout from the default plan, R28 when the switch between the plans was
added, R38 at the commit that recorded the first trials and R44 at commit 1c67233, and each final DEF has R23's
checksum.

R47 to SO16 are of 2026-12-26 as well. R47 is R43 again with the trunk's nets renamed, and SO15 sign-off's power check
alone on it. R48, R49 and R51 are release 1.0's flow with one change each, built in a scratch folder: power recovery
in the repair after global routing (R48, stopped after that stage), an environment setting that the flow turned out not
to read (R49, whose final DEF is R23's), and slack beyond a setup margin of 0.45 ns given to area and power (R51). R50
is the default plan rebuilt from the tree stage after the trunk's change, whose final DEF is R23's and whose revision B
is B5's, byte for byte. B7 is revision B's change with the repair on routed wires on R50's base, with slack from the
change's own extraction, and SO16 sign-off's slack, clocks, electrical, frozen, routing and antenna groups on it
(``signoff run --only``); its hold figure is sign-off's worst over all corners. R52 is release 1.0's flow with the port
registers moved beside their pins (``PORT_REGISTERS=1``), B8 revision B's change on it, and R53 plan 1.1 with the same
setting, whose slack is the tree stage's and whose global route stopped on congestion. R54 is release 1.0's flow from
the tree stage with the base repaired for revision B's budgets (``BASE_REPAIR=1``; r marks its slack, read against those
tighter budgets), B9 revision B's change on it, and SO17 and SO18 sign-off's slack, clocks and electrical groups on each
revision. R55 to R58 are release 1.0's flow from the tree stage with the tree builder's slew aim or non-default rule
changed. R59 rebuilt the default plan after the base repair was added, and its final DEF is R23's. R60 is plan 1.1 with
the base repair and the setup repair on routed wires, R61 release 1.0's flow with both (on R54's routed base), B10
revision B's change on R61, and SO19 sign-off's slack, clocks and electrical groups on R61. R62 repeated R61 with hold
repaired only where it fails, B11 is revision B's change on it, SO20 and SO21 sign-off's groups on each revision, and
R63 repeated R62 with a setup margin of 0.60 ns and was stopped after that stage. All of R47 to R63 ran on 2026-12-26.

R64 to R77 ran on 2026-12-27, in scratch folders, on release 1.0's flow from the tree stage with ``BASE_REPAIR=1``,
``RESET_LINE=1``, ``CLOCK_GATE_BUFFER=1`` and the setup stage on routed wires (``ROUTED_REPAIR_TCL``), and from R65 on with
the tree's rule on the upper half of its levels and ``CLOCK_SLEW_RULE=1``; their other settings are in
``release_1.1_layout.rst``, section 10. Slack and hold are the routed report's, with the functional constraints. SO22,
SO23, SO26 and SO27 are sign-off's slack, clocks, electrical, power and routing groups on R64, R70, R73 and R75, SO25
the same without routing on R71, and SO24 and SO28 the slack, clocks and electrical groups on B13 and B15, whose
electrical checks failed on the slew of profile output nets to the south edge (0.554 and 0.511 ns at most, against
0.5). B12 to B15 are revision B's
change on R64, R70, R73 and R75, and P marks the profile ports' slack after it on the change's own timer. R78 is
``make route PLAN=1.1`` from an empty folder once plan 1.1 took R75's settings, and its final DEF is R75's byte for byte
(c298970f...). R79 is ``make route PLAN=1.1 LANE_FENCES=1`` at the same commit, the fenced plan with plan 1.1's new
settings as well.

R80 to R94 ran on 2026-12-27 as well, on release 1.0's placement with plan 1.1's settings of the moment and the changes
that ``release_1.1_layout.rst``, section 11, names. R80 to R83 and R89 ran from the tree stage; R84 to R88 reran only
the clock slew ECO and the stages after it on the routed database of the run in their Source column, and their rows give
no figures since only the ECO's result was read (section 11); R90 to R93 reran the stages after detailed routing on
R81's routed database. R94 is ``make route PLAN=1.1`` from an empty folder at commit 45f4ba7, whose final DEF is R93's
byte for byte (467da4d4...). B16 to B21 are revision B's change on R80, R81 and R90 to R93 (``eco/revb.tcl`` with the
routed repair), and P marks the profile ports' slack after it on the change's own timer. SO29 is sign-off's power and
clocks groups on R80, SO30 its power group on R81, SO31 and SO34 its slack, clocks, electrical, power and routing groups
on R90 and R93 (whose final DEF is R94's), and SO33 and SO35 its slack, clocks and electrical groups on B20 and B21. SO32, the same five groups on
R92, ended after its slack, electrical and power groups had passed, when the scratch disk filled; it left no report and
was not run again, and only its power figure (from its instance table) is used. Where a row gives no slack, the run
read none: SO29 and SO30 ran no slack group. R95 to R97 reran the stages after detailed routing on R93's routed
database (R81's up to that point) with one setting each, B22 and B23 are revision B's change on R96 and R97, SO36 and
SO37 sign-off's slack, clocks, electrical, power and routing groups on R96 and R97, and SO38 its slack, clocks and
electrical groups on B23, whose electrical group failed on the slew of three pins (0.531 ns). R98 is ``make route
PLAN=1.1`` again at commit 8890da6, once the hold floors were added as a setting that plan 1.1 leaves off, and its
final DEF is R93's byte for byte (467da4d4...).

R99 to R127 ran on 2026-12-27, on release 1.0's placement and R93's tree with plan 1.1's settings of the moment and the
changes that ``release_1.1_layout.rst``, section 12, names. R99 to R111 reran the stages after detailed routing on R93's
routed database, R112 and R113 ran from the global route stage on R93's tree, and R114, R115, R118, R119 and R122 to
R125 reran the stages after detailed routing on R112's routed database. R103, R104 and R108 to R111 were stopped once
their clock slew ECO had ended, R123 after its setup stage, and their rows give no figures. R116 was ``make route
PLAN=1.1`` with R115's settings, stopped when B115 failed the base check. R117, R120 and R127 (at commit b453825) are
``make route`` with the default plan after the flow's changes, and their final DEFs have R23's checksum (1193d65f...);
``make revb`` then gave B5's (ab6f57b5...). R118 was meant to be R119 but ran without the power recovery's stage on
routed wires and the slew ECO's last rounds, since the flow's make file did not read those settings then; its row is its
routed report. R121 is ``make route PLAN=1.1`` in ``build/flow_1.1`` at commit 6338ce7, which ran every stage again from
the floorplan on, since the layout configuration had changed, and whose final DEF is R119's byte for byte (0e981776...);
R126 is the same at commit 114aef0, once plan 1.1 took R125's settings, and its final DEF is R125's byte for byte
(99ffa0f9...). B105, B115, B119 and B125 are revision B's change on R105, R115, R119 and R125, and P marks the profile
ports' slack after it on the change's own timer. SO39 and SO40 are sign-off's slack, electrical and power groups on R99
and R101; SO41 its slack, electrical, power and clocks groups on R115, stopped in its routing group, so its figures come
from its timing tables; SO42 the same with the routing group on R119; SO44 the slack, electrical, power and clocks
groups on R125; and SO43 and SO45 the slack, clocks and electrical groups on B119 and B125, SO45 with the frozen group
as well. SO46 is a whole sign-off run on R125 without ``--record``. B126 is ``make revb PLAN=1.1`` at commit b453825,
which built plan 1.1's base again from the floorplan stage on (R125's final DEF once more) and gave B125's final DEF byte
for byte (224f5c3f...). At commit 9521320, once the stages on the routed database shared their procedures, ``make
route`` and ``make revb`` rebuilt both plans' final DEFs byte for byte again (1193d65f... and ab6f57b5...; 99ffa0f9...
and 224f5c3f...). B127 to B132 are revision B's change on R125 in scratch folders with the
change's script of the moment (section 13): B127 is B125 again with the cells counted after each step, B129 holds the
change's repair before routing to the moved nets, B130 holds their cells as well, B131 gives those cells their base
sizes back after the repair and B132 only the sizes that it made smaller. SO47 and SO48 are sign-off's slack, clocks,
electrical and frozen groups on B129 and B131. B133 is ``make revb PLAN=1.1`` with the files of commit e0e2a4c, which gave B131's
final DEF byte for byte (4fd8e542...); ``make revb`` under plan 1.0 with the same files gave ab6f57b5... once more. R128, SO49 and SO50, B134, SO51 and SO52 are the first release run of
release 1.1, ``make release`` from a clean checkout of commit 1de39ef: R128's final DEF is R125's byte for byte and
B134's B131's; SO49 and SO51 are the recorded whole runs, SO50 and SO52 those with the release bars. The run is not the
release, since revision B's ``worst-paths`` report failed (``release_1.1_run1.rst``, section 5). R129 and B135 are
``make route revb PLAN=1.0`` from an empty build folder at commit 7b4df77, into ``build/flow_1.0`` and
``build/revb_1.0``, and their final DEFs are release 1.0's byte for byte (1193d65f... and ab6f57b5...).
R130 is ``make route`` at commit f2e225b, main's layout before the register port's reset mend, rebuilt in a build folder
of its own (R125's final DEF byte for byte). R131 to R137 lay out the mended RTL with each corner extracted on its own
rules, and their slack is read on those wires, the slow corner on the kit's maximum rules (``port_reset_layout.rst``,
section 3): R131 at commit b276868 with the routed report's mend, R132 and R133 with the tree priced on the maximum
rules, R134 and R135 with the slew ECO's copies numbered on, R136 with a repeater on nets whose driver can't grow, and
R137 with the ECO's main rounds aiming 8 ps lower. R136 is ``make route`` at commit 8f799f2, and its final DEF
(5815dd64...) was built twice from the same files. SO53 and SO54 are the recorded whole runs of
``make signoff`` on R136 and of ``make signoff REVISION=b`` on B136, from commit fbfff40 in the build that made R136:
SO53 fails on release 1.1's goals alone, SO54 on setup at revision B's ``in_`` budget as well. No run with the release
bars was made on them.
R138 and B137 are trials of the routed setup stage's port tree shortcuts on R136's routed database. R139 is ``make
route`` at commit 5d88745 (final DEF d21476ce..., sha1) and B138 ``make revb`` on it (7b449dd3...); a clean clone of
that commit with an empty build folder and HOME passed ``.ci/run`` in 34.5 minutes and gave both DEFs byte for byte.
SO55 is ``make signoff`` on R139 (fails on release 1.1's power, area and wire goals and on two pending rows that its
passing setup and hold goals left stale, since taken out); SO56 is ``make signoff REVISION=b`` on B138 at commit
0c393da: SIGNOFF PASS. The runs with the release bars were started on B138 and stopped unfinished when the session's
time ran out. R140, SO57 and SO58, B139, SO59 and SO60 are release 1.0.1, ``make release THREADS=14`` from a clean
checkout of commit 622f1a9: R140's final DEF is R139's byte for byte and B139's B138's; SO57 and SO59 are the recorded
whole runs, SO58 and SO60 those with the release bars.
