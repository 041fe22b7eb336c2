.. ===========================================================================
.. README.rst : run table of the pdvc block
.. ===========================================================================

==============
Pabna-DVC runs
==============

1 Run table
===========

Each run that decided something is listed below, newest last, with a record of
its own. Timing is at ss (1.60 V, 100 C) with 5 % OCV and 0.35 ns setup
uncertainty, hold at ff. Placement runs use ideal clocks, and routed runs this
flow's extraction unless the stage says sign-off. Area is the standard-cell
area without the SRAMs, taps and fill. Overflow counts the gcells over their
full capacity, and DRC the router's violations.

====  ===================================  ==========  ========  ========  =======  ========  =====  ===========  =================
Run   Record                               Stage       WNS ns    TNS ns    Hold ns  Overflow  DRC    Cells        Std-cell area mm2
====  ===================================  ==========  ========  ========  =======  ========  =====  ===========  =================
1     ``r01_trial_synthesis.rst`` P = 16   synthesis   -2.92     -898      n/a      n/a       n/a    57,956       0.576
1     ``r01_trial_synthesis.rst`` P = 32   synthesis   -2.41     -913      n/a      n/a       n/a    71,301       0.743
1     ``r01_trial_synthesis.rst`` P = 64   synthesis   -2.68     -756      n/a      n/a       n/a    97,373       1.083
2     ``r02_first_placement.rst`` P = 32   placement   -0.387    -4.20     0.199    0         n/a    110,790      0.900
3     ``r03_transition_limit.rst``         placement   -0.45     n/a       n/a      n/a       n/a    84,504       0.900
4     ``r04_lms_study.rst``                model       n/a       n/a       n/a      n/a       n/a    n/a          n/a
5     ``r05_route_repair.rst`` no repair   route       -4.247    -270.3    0.064    0         0      n/a          n/a
5     ``r05_route_repair.rst`` repair      route       0.676     0         0.097    0         0      67,135       0.714
6     ``r06_skew_offsets.rst``             clock       n/a       n/a       n/a      n/a       n/a    n/a          n/a
7     ``r07_first_signoff.rst``            sign-off    0.865     0         0.118    0         0      n/a          n/a
8     ``r08_flow_at_16_points.rst``        sign-off    0.793     0         0.096    0         0      67,380       0.713
9     ``r09_flow_with_eco.rst``            eco         0.921     0         0.135    0         0      69,117       0.733
10    ``r10_full_signoff.rst``             sign-off    0.860     0         0.082    0         9      n/a          0.736
11    ``r11_npc_and_extraction.rst``       eco         0.916     0         0.107    0         0      71,984       0.739
12    ``r12_closing_signoff.rst``          sign-off    0.916     0         0.107    0         0      71,984       0.739
13    ``r13_release.rst``                  sign-off    0.916     0         0.107    0         0      71,984       0.739
14    ``r14_rejoin_settle.rst``            model       n/a       n/a       n/a      n/a       n/a    n/a          n/a
15    ``r15_functional_eco.rst`` trial 4   eco         -0.560    n/a       0.107    n/a       0      n/a          n/a
15    ``r15_functional_eco.rst`` trial 9   eco         0.473     0         0.108    n/a       0      n/a          n/a
15    ``r15_functional_eco.rst`` trial 14  eco         -0.360    -4.87     0.107    n/a       0      n/a          n/a
16    ``r16_release_10_again.rst``         sign-off    0.916     0         0.107    0         0      71,984       0.739
17    ``r17_release_11.rst``               sign-off    -0.380    -7.02     0.107    0         0      75,797       0.776
18    ``r18_eco_closure.rst`` trial 9      eco         0.010     0         0.107    n/a       0      n/a          n/a
18    ``r18_eco_closure.rst`` 1.0          sign-off    0.916     0         0.107    0         0      71,984       0.739
18    ``r18_eco_closure.rst`` 1.1          sign-off    0.013     0         0.107    0         0      75,071       0.771
19    ``r19_release_20.rst`` trial N3      route       0.769     0         0.106    n/a       0      n/a          n/a
19    ``r19_release_20.rst`` 2.0           sign-off    0.612     0         0.121    0         0      71,198       0.743
20    ``r20_release_21.rst`` 2.1           sign-off    0.664     0         0.120    0         0      74,282       0.758
21    ``r21_review_cases.rst``             bench       n/a       n/a       n/a      n/a       n/a    n/a          n/a
22    ``r22_settle_single.rst``            model       n/a       n/a       n/a      n/a       n/a    n/a          n/a
23    ``r23_metal_eco.rst`` attempt 1      eco         -2.252    -26.9     0.120    n/a       0      74,282       0.758
23    ``r23_metal_eco.rst`` attempt 4      eco         0.297     0         0.120    n/a       0      74,282       0.758
23    ``r23_metal_eco.rst`` attempt 6      eco         0.066     0         0.120    n/a       0      74,282       0.758
24    ``r24_release_22.rst`` 2.2           sign-off    0.066     0         0.120    0         0      74,282       0.758
25    ``r25_ring_reset_write.rst``         bench       n/a       n/a       n/a      n/a       n/a    n/a          n/a
26    ``r26_held_route.rst``               sign-off    -0.118    -0.185    0.120    n/a       0      74,282       0.758
27    ``r27_release_23_layout.rst`` 2.3    eco         0.704     0         0.120    n/a       0      n/a          0.773
27    ``r27_release_23_layout.rst`` trial  eco         -2.662    -35.9     0.120    n/a       2      n/a          0.773
28    ``r28_release_23.rst`` 2.3           sign-off    0.363     0         0.120    0         0      71,499       0.732
28    ``r28_release_23.rst`` trial 2       sign-off    -1.925    n/a       0.120    n/a       0      n/a          0.732
28    ``r28_release_23.rst`` trial 4       sign-off    -1.042    -12.72    0.120    n/a       1      n/a          0.732
29    ``r29_release_24.rst`` routed        route       0.275     0         0.105    0         0      n/a          n/a
29    ``r29_release_24.rst`` 2.4           sign-off    0.358     0         0.127    0         0      68,922       0.722
30    ``r30_release_24_spares.rst`` first  sign-off    0.419     0         0.128    0         0      71,311       0.728
30    ``r30_release_24_spares.rst`` 2.4    sign-off    0.475     0         0.129    0         0      71,309       0.725
31    ``r31_sram_model_reset.rst`` bench   bench       n/a       n/a       n/a      n/a       n/a    n/a          n/a
31    ``r31_sram_model_reset.rst`` 2.4     sign-off    0.475     0         0.129    0         0      n/a          0.725
====  ===================================  ==========  ========  ========  =======  ========  =====  ===========  =================
