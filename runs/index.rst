Otaru-AFC runs
==============

Each row is one flow run that decided something. The record beside it gives the cause, the fix and the report lines. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty, hold at the same corner until the clock tree exists. Area is the standard-cell area without fill, decap or taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 604,267 and 98,010
     - `first synthesis <2026-12-20-first-synthesis.rst>`_
   * - placement trial
     - ``afc_stream``
     - detailed placement
     - -0.094
     - -0.267
     - -0.467 (ideal clock)
     - not routed
     - not routed
     - 534,043
     - `placement trial <2026-12-20-placement-trial.rst>`_
   * - placement trial
     - ``otaru_afc``
     - detailed placement
     - +1.198
     - 0
     - +0.265 (ideal clock)
     - not routed
     - not routed
     - 116,550
     - `placement trial <2026-12-20-placement-trial.rst>`_
   * - first full pass
     - ``afc_stream``
     - GDS, sign-off
     - +0.098 in the flow, -0.145 at sign-off
     - 0 in the flow, -0.422 at sign-off
     - +0.035 (fast)
     - 0
     - 0
     - 603,263
     - `first full pass <2026-12-20-first-full-pass.rst>`_
   * - first full pass
     - ``otaru_afc``
     - GDS, sign-off
     - +0.505
     - 0
     - +0.077 (fast)
     - 0
     - 0 (one antenna net)
     - 147,491
     - `first full pass <2026-12-20-first-full-pass.rst>`_
   * - second pass trial, first pass's RTL
     - ``afc_stream``
     - GDS, sign-off
     - -0.353 in the flow and at sign-off
     - -6.302
     - +0.049 at sign-off
     - 0
     - 0
     - 630,375
     - `second full pass <2026-12-21-second-full-pass.rst>`_
   * - second full pass
     - ``afc_stream``
     - GDS, sign-off
     - +0.038 in the flow and at sign-off
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 610,322
     - `second full pass <2026-12-21-second-full-pass.rst>`_
   * - second full pass, first top build
     - ``otaru_afc``
     - GDS, sign-off, flat timing
     - +0.295 in the flow and at sign-off, -0.089 flat
     - 0, -0.126 flat
     - +0.100 (fast)
     - 0
     - 0
     - 152,417
     - `second full pass <2026-12-21-second-full-pass.rst>`_
   * - second full pass
     - ``otaru_afc``
     - GDS, sign-off, flat timing
     - +0.351 in the flow and at sign-off, +0.038 flat
     - 0
     - +0.101 (fast), +0.061 flat
     - 0
     - 0
     - 155,414
     - `second full pass <2026-12-21-second-full-pass.rst>`_
   * - release build, first partition build
     - ``afc_stream``
     - GDS, sign-off
     - +0.139 in the repair stage, +0.006 extracted and at sign-off
     - 0
     - +0.047 at sign-off
     - 0
     - 0
     - 594,873
     - `closure and ECO <2026-12-21-release.rst>`_
   * - release build
     - ``afc_stream``
     - GDS, sign-off PASS
     - +0.010 in the flow and at sign-off
     - 0
     - +0.047 at sign-off
     - 0
     - 0
     - 594,898
     - `closure and ECO <2026-12-21-release.rst>`_
   * - release build, first top build
     - ``otaru_afc``
     - GDS, sign-off
     - +0.367 in the flow
     - 0
     - +0.104 (fast)
     - 0
     - 0; two partition pins over their slew limit at sign-off
     - 156,470
     - `closure and ECO <2026-12-21-release.rst>`_
   * - release build
     - ``otaru_afc``
     - GDS, sign-off FAIL (electrical)
     - +0.357 in the flow and at sign-off
     - 0
     - +0.095 at sign-off
     - 0
     - 0; two partition pins over their slew limit
     - 159,722
     - `closure and ECO <2026-12-21-release.rst>`_
   * - kit-update ECO
     - ``afc_stream``
     - GDS, sign-off PASS
     - +0.161 in the flow, +0.161 at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - 0
     - 595,880
     - `closure and ECO <2026-12-21-release.rst>`_
   * - kit-update ECO
     - ``otaru_afc``
     - GDS, sign-off FAIL (electrical)
     - +0.087 in the flow and at sign-off
     - 0
     - +0.105 at sign-off
     - 0
     - 0; two partition pins over their slew limit
     - 160,153
     - `closure and ECO <2026-12-21-release.rst>`_
   * - release 1.0
     - ``afc_stream``
     - GDS, sign-off PASS
     - +0.010 in the flow and at sign-off
     - 0
     - +0.047 at sign-off
     - 0
     - 0
     - 594,898
     - `release 1.0 <2026-12-21-release-1.0.rst>`_
   * - release 1.0
     - ``otaru_afc``
     - GDS, sign-off PASS
     - +0.357 in the flow and at sign-off
     - 0
     - +0.095 at sign-off
     - 0
     - 0
     - 159,727
     - `release 1.0 <2026-12-21-release-1.0.rst>`_
   * - release 1.0, kit-update ECO
     - ``afc_stream``
     - GDS, sign-off PASS
     - +0.161 in the flow and at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - 0
     - 595,880
     - `release 1.0 <2026-12-21-release-1.0.rst>`_
   * - release 1.0, kit-update ECO
     - ``otaru_afc``
     - GDS, sign-off PASS
     - +0.084 in the flow and at sign-off
     - 0
     - +0.105 at sign-off
     - 0
     - 0
     - 160,217
     - `release 1.0 <2026-12-21-release-1.0.rst>`_
   * - release 1.1
     - ``otaru_afc``
     - GDS, sign-off PASS
     - +0.066 in the flow and at sign-off
     - 0
     - +0.086 at sign-off
     - 0
     - 0
     - 154,767
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - release 1.1, first build, kit-update ECO
     - ``otaru_afc``
     - GDS, sign-off PASS, flat timing FAIL
     - +0.033 in the flow and at sign-off, -0.052 flat
     - -0.079 flat
     - +0.102 at sign-off
     - 0
     - 0
     - 155,781
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - release 1.1, kit-update ECO
     - ``otaru_afc``
     - GDS, sign-off PASS
     - +0.142 in the flow and at sign-off, +0.058 flat
     - 0
     - +0.101 at sign-off
     - 0
     - 0
     - 155,933
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - clock trial
     - ``afc_stream``
     - GDS
     - +0.075 in the flow
     - 0
     - +0.087 in the flow
     - 0
     - 0
     - 553,802
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - clock trial
     - ``otaru_afc``
     - GDS, pair skew 0.733 ns
     - +0.028 in the flow
     - 0
     - +0.079 in the flow
     - 0
     - 0
     - 148,256
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 builds at ``12895d5``, ``853af48``, ``c28b554``
     - ``afc_stream``
     - stopped in the clock, route and finish stages
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 candidate ``d62ad15``
     - ``afc_stream``
     - GDS, partition skew 0.586 ns
     - -0.031 in the flow
     - -0.031
     - +0.094 in the flow
     - 0
     - 0
     - 563,406
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 candidate ``d62ad15``
     - ``otaru_afc``
     - GDS, pair skew 0.541 ns
     - +0.077 in the flow
     - 0
     - +0.096 in the flow
     - 0
     - 0
     - 143,746
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 ``443a3be``
     - ``afc_stream``
     - SIGNOFF PASS, skew 0.368 ns
     - +0.120
     - 0
     - +0.076
     - 0
     - 0
     - 567,749
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 ``443a3be``
     - ``otaru_afc``
     - SIGNOFF PASS, pair skew 0.467 ns
     - +0.373
     - 0
     - +0.084
     - 0
     - 0
     - 142,151
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 ``443a3be``
     - ``afc_stream_eco``
     - SIGNOFF PASS, skew 0.820 ns
     - +0.152
     - 0
     - +0.095
     - 0
     - 0
     - 569,210
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - release 1.2 ``443a3be``
     - ``otaru_afc_eco``
     - SIGNOFF PASS
     - +0.311
     - 0
     - +0.099
     - 0
     - 0
     - 142,717
     - `clock trees and power <2026-12-22-clock-trees-and-power.rst>`_
   * - ECO skew attempt 3b ``ce4bc1e``
     - ``afc_stream_eco``
     - finish (development build)
     - +0.043
     - 0
     - +0.096
     - 0
     - 0
     - 569,099
     - `release 1.2 rebuild <2026-12-22-release-1.2-rebuild.rst>`_
   * - release 1.2 ``ce4bc1e``
     - ``afc_stream``
     - SIGNOFF PASS
     - +0.120
     - 0
     - +0.076
     - 0
     - 0
     - 567,749
     - `release 1.2 rebuild <2026-12-22-release-1.2-rebuild.rst>`_
   * - release 1.2 ``ce4bc1e``
     - ``otaru_afc``
     - SIGNOFF PASS
     - +0.390
     - 0
     - +0.074
     - 0
     - 0
     - 141,683
     - `release 1.2 rebuild <2026-12-22-release-1.2-rebuild.rst>`_
   * - release 1.2 ``ce4bc1e``
     - ``afc_stream_eco``
     - SIGNOFF PASS, skew 0.380 ns
     - +0.043
     - 0
     - +0.096
     - 0
     - 0
     - 569,099
     - `release 1.2 rebuild <2026-12-22-release-1.2-rebuild.rst>`_
   * - release 1.2 ``ce4bc1e``
     - ``otaru_afc_eco``
     - SIGNOFF PASS
     - +0.463
     - 0
     - +0.102
     - 0
     - 0
     - 142,407
     - `release 1.2 rebuild <2026-12-22-release-1.2-rebuild.rst>`_
   * - grid trial 1 (straps joined at crossings)
     - ``afc_stream``
     - routed, IR and DRC at sign-off
     - +0.139
     - 0
     - +0.081
     - 0
     - 0
     - 568,158
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - grid trial 2 (straps feed their rails)
     - ``afc_stream``
     - routed, sign-off's slack, IR, DRC, LVS
     - +0.066
     - 0
     - +0.067
     - 0
     - 0
     - 570,683
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3, first build ``484cdfa``
     - ``afc_stream``
     - SIGNOFF PASS, clock report skew 0.467 ns
     - +0.066
     - 0
     - +0.067
     - 0
     - 0
     - 570,683
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3, first build ``484cdfa``
     - ``otaru_afc``
     - SIGNOFF PASS, clock report pair skew 0.552 ns
     - +0.176
     - 0
     - +0.083
     - 0
     - 0
     - 148,020
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3, first build ``484cdfa``
     - ``afc_stream_eco``
     - SIGNOFF PASS, clock report skew 0.475 ns
     - +0.125
     - 0
     - +0.098
     - 0
     - 0
     - 571,930
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3, first build ``484cdfa``
     - ``otaru_afc_eco``
     - SIGNOFF PASS, clock report pair skew 0.504 ns
     - +0.192
     - 0
     - +0.084
     - 0
     - 0
     - 148,500
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3 ``7db7af4``
     - ``afc_stream``
     - SIGNOFF PASS
     - +0.106
     - 0
     - +0.080
     - 0
     - 0
     - 567,958
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3 ``7db7af4``
     - ``otaru_afc``
     - SIGNOFF PASS
     - +0.301
     - 0
     - +0.100
     - 0
     - 0
     - 145,350
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3 ``7db7af4``
     - ``afc_stream_eco``
     - SIGNOFF PASS, skew 0.360 ns
     - +0.048
     - 0
     - +0.100
     - 0
     - 0
     - 569,480
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.3 ``7db7af4``
     - ``otaru_afc_eco``
     - SIGNOFF PASS
     - +0.175
     - 0
     - +0.105
     - 0
     - 0
     - 146,040
     - `release 1.3 <2026-12-23-release-1.3.rst>`_
   * - release 1.4, first build
     - ``afc_stream_eco``
     - SIGNOFF FAIL, setup
     - -0.056
     - -0.112 (flow's finish)
     - +0.100
     - 0
     - 0
     - 570,054
     - `release 1.4 <2026-12-24-release-1.4.rst>`_
   * - release 1.4 ``f4546f1``
     - ``afc_stream``
     - SIGNOFF PASS, strict antenna deck clean
     - +0.015
     - 0
     - +0.081
     - 0
     - 0
     - 568,606
     - `release 1.4 <2026-12-24-release-1.4.rst>`_
   * - release 1.4 ``f4546f1``
     - ``otaru_afc``
     - SIGNOFF PASS, strict antenna deck clean
     - +0.218
     - 0
     - +0.097
     - 0
     - 0
     - 150,122
     - `release 1.4 <2026-12-24-release-1.4.rst>`_
   * - release 1.4 ``f4546f1``
     - ``afc_stream_eco``
     - SIGNOFF PASS, strict antenna deck clean
     - +0.089
     - 0
     - +0.100
     - 0
     - 0
     - 570,190
     - `release 1.4 <2026-12-24-release-1.4.rst>`_
   * - release 1.4 ``f4546f1``
     - ``otaru_afc_eco``
     - SIGNOFF PASS, strict antenna deck clean
     - +0.252
     - 0
     - +0.102
     - 0
     - 0
     - 150,724
     - `release 1.4 <2026-12-24-release-1.4.rst>`_
