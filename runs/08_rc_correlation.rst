Layer RC: global-route estimate against extraction
==================================================

On the second routing pass, setup fell by 87 ps between the estimate at
global route (+17.7 ps after repair) and extraction (-69.0 ps, TNS
-0.52 ns), so every repair before routing worked on optimistic timing. We
compared the two net by net on the routed database of that pass
(``5_2_route.odb``, its DEF and its SPEF from ``extract_parasitics`` with the
kit's ``rcx_patterns.rules``). Nothing was rebuilt, and the flow files are
as in the second pass.

``scripts/rc_correlation.py`` reads every net's routed length on each layer
and its vias by cut layer from the DEF, and its total capacitance and
resistance from the SPEF. It fits capacitance per micrometre for each layer,
and resistance per micrometre and per via, by non-negative least squares
over all 63,223 routed nets (1,876 of them clock nets), and writes
``flow/prs/layer_rc.tcl``::

    python3 scripts/rc_correlation.py --def build/prs/5_2_route.def \
      --spef build/prs/5_2_route.spef \
      --platform-rc $FLOW_HOME/platforms/asap7/setRC.tcl \
      --out flow/prs/layer_rc.tcl

Per-layer RC
------------

Units are those of ``set_layer_rc`` (fF/um, kOhm/um and kOhm per via). The
kit values are those of the platform's ``setRC.tcl``, which the estimator
uses today.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - C kit
     - C fit
     - fit / kit
     - R kit
     - R fit
     - fit / kit
   * - M2
     - 122,860
     - 0.1845
     - 0.1827
     - 0.99
     - 0.0462
     - 0.0297
     - 0.64
   * - M3
     - 182,571
     - 0.1540
     - 0.1674
     - 1.09
     - 0.0363
     - 0.0313
     - 0.86
   * - M4
     - 145,648
     - 0.1894
     - 0.2016
     - 1.06
     - 0.0203
     - 0.0180
     - 0.89
   * - M5
     - 77,373
     - 0.1716
     - 0.1871
     - 1.09
     - 0.0193
     - 0.0190
     - 0.98
   * - M6
     - 91,980
     - 0.1761
     - 0.1932
     - 1.10
     - 0.0119
     - 0.0119
     - 1.00
   * - M7
     - 20,275
     - 0.1470
     - 0.2094
     - 1.42
     - 0.0125
     - 0.0125
     - 1.00

.. list-table::
   :header-rows: 1

   * - cut
     - vias
     - R kit
     - R fit
   * - V1
     - 193,108
     - 0.0172
     - 0.0175
   * - V2
     - 425,341
     - 0.0172
     - 0.0178
   * - V3
     - 121,476
     - 0.0172
     - 0.0178
   * - V4
     - 31,628
     - 0.0118
     - 0.0122
   * - V5
     - 14,896
     - 0.0118
     - 0.0123
   * - V6
     - 3,851
     - 0.0082
     - 0.0086

No signal wire is on M1 and every routed via is a single cut, so M1 keeps
the kit values. The resistance fit is exact (R² 1.0000, median error per net
0.1%), because the extractor's wire resistance is linear in length. The
capacitance fit has R² 0.985 and matches the extracted total within 0.5%,
but its median error per net is 10% (27% at the 90th percentile, 19% on the
longest quarter of the nets). That scatter is coupling to neighbours, which
a constant per layer cannot follow. The SPEF of the final database gives
the same figures, since the final stage adds only filler cells.

On the routed lengths, the kit values give 0.937 of the extracted
capacitance and 1.104 of the resistance. The capacitance is low on M3 to M7
(42% on M7) and the resistance high on M2 to M4 (56% on M2). The vias carry
about half of the extracted resistance.

``set_wire_rc`` serves only the Steiner estimates of placement and the clock
tree, which have no vias, so the script spreads the fitted via resistance
over the routed length. That gives 0.0442 kOhm/um and 0.186 fF/um for
signals (kit 0.0323 and 0.173) and 0.0487 and 0.185 for the clock (kit
0.0514 and 0.145).

Wire length
-----------

``report_wire_length`` on a fresh global route of the same database, with
the route stage's layers and adjustments, against the detailed route:

.. list-table::
   :header-rows: 1

   * - nets by routed length
     - nets
     - global / detailed length
     - estimate C / extracted, kit RC
     - estimate C / extracted, fitted RC
     - estimate R / extracted, kit RC
     - estimate R / extracted, fitted RC
   * - below 5 um
     - 44,541
     - 1.64
     - 1.49
     - 1.52
     - 1.44
     - 1.26
   * - 5 to 20 um
     - 10,065
     - 1.29
     - 1.13
     - 1.17
     - 1.22
     - 1.02
   * - 20 to 50 um
     - 4,852
     - 1.15
     - 0.99
     - 1.06
     - 1.10
     - 0.95
   * - 50 to 100 um
     - 2,881
     - 1.12
     - 0.96
     - 1.03
     - 1.04
     - 0.91
   * - 100 um and more
     - 884
     - 1.12
     - 0.92
     - 1.00
     - 1.03
     - 0.91
   * - all nets
     - 63,223
     - 1.21
     - 1.04
     - 1.10
     - 1.17
     - 1.02

Global route has 1.21 times the detailed length and 0.59 times its vias.
Short nets are inflated most, since a net inside one or two global cells is
still routed between their centres. The estimate columns come from the SPEF
that ``estimate_parasitics -global_routing -spef_file`` writes. With the kit
values the long nets come out 8% low in capacitance, and the fit brings them
to 1.00. Short nets, whose load is mostly pin capacitance, go from 49% to
52% high.

The clock is not only on M4 to M7. Its 1,428 leaf nets have 75% of their
global-route length on M2 and M3, against 21% on the 436 trunk nets, and
the detailed route follows (54% of all clock wire on M2 and M3). The clock's
``set_layer_rc`` values therefore matter on M2 and M3 as well.

Endpoint agreement
------------------

In one session on ``5_2_route.odb`` with four threads: ``global_route``
with the route stage's layers and adjustments, ``estimate_parasitics
-global_routing``, the SDC read again after ``::clock_tree_built`` as the
route stage does, and propagated clocks. We recorded the setup slack at SS
of the 100 worst endpoints at global route, and of the same endpoints after
``flow/prs/layer_rc.tcl`` and again after ``read_spef`` for both corners.
The difference is estimate minus extraction, so a positive figure is
optimistic.

.. list-table::
   :header-rows: 1

   * - figure
     - kit RC
     - fitted RC
   * - WNS at global route (ps), extracted -68.98
     - +17.70
     - -15.70
   * - worst 100 at global route: mean difference (ps)
     - -12.8
     - -11.7
   * - same: mean of the absolute difference (ps)
     - 28.7
     - 24.2
   * - same: largest absolute difference (ps)
     - 99.2
     - 63.5
   * - same: endpoints within 10 ps
     - 7
     - 12
   * - worst 100 on extraction: mean difference (ps)
     - +42.5
     - +39.2
   * - same: largest absolute difference (ps)
     - 99.2
     - 88.5

The fitted values nearly halve the error at the worst endpoint and move the
estimated WNS from +17.7 ps to -15.7 ps, but the agreement is far from 10
ps. The difference is scatter of both signs rather than an offset, so no
per-unit RC can remove it. The endpoints at the header buffers' write and
address pins come out about 30 ps pessimistic and the ``lookahead``
registers 40 ps and more optimistic.

We split the difference at each endpoint whose worst path starts at the
same register under both parasitics (89 of the extraction's worst 100 with
the kit values). The clock's launch and capture latencies differ by 2 to 3
ps on average, and the skew by 5.7 ps. The data path is 46 ps faster in the
estimate, 27 ps of it in wire delay, and that comes from a few nets:

* ``u_eng1.row_data[7]``, a header buffer read output with 11 loads, 210 um
  routed. The worst extracted path (``rd_out[7]`` to
  ``u_collar.bist_fail``) sees 182.7 ps of wire delay on it, where the
  estimate gives 148.7 ps, so the path is +35.4 ps at global route and
  -69.0 ps extracted. The extracted network has the larger capacitance
  (44.2 against 38.0 fF) but the smaller Elmore delay to that load (70
  against 111 ps).
* ``net5456``, a buffered net with 90 pins on the ``lookahead`` paths of
  engine 0 (43 of the worst 100). Its totals agree (C 19.9 against 20.0 fF,
  R 8.8 against 9.8 kOhm), but the global route is 166 um and the detailed
  route 110 um on a different tree, and its wire delay on those paths is 47
  ps larger extracted than estimated.
* ``net7846`` (22 pins, 179 um at global route and 153 um routed), 65.5 ps
  estimated against 87.1 ps extracted, with the slew at the far load going
  from 206 to 267 ps.

On every one of these nets the timer's wire delay is well above the Elmore
delay from the driver pin, as behind any weak driver on a resistive net, so
it depends on where the capacitance lies along the net and not on its total.
The global router's tree places it differently from the detailed route,
which no per-unit RC can correct. With the fitted values the estimate's wire
delay on the extraction's worst paths drops by a further 38 ps and its cell
delay rises by 41 ps, so the mean difference there moves by only 3 ps.

Placement estimate
------------------

``estimate_parasitics -placement`` on the same database uses only
``set_wire_rc`` on Steiner trees. Against extraction it gives:

.. list-table::
   :header-rows: 1

   * - signal nets by routed length
     - C / extracted, kit
     - C / extracted, fitted
     - R / extracted, kit
     - R / extracted, fitted
   * - below 5 um
     - 0.99
     - 1.06
     - 0.58
     - 0.72
   * - 20 to 50 um
     - 0.90
     - 0.96
     - 0.87
     - 1.16
   * - 100 um and more
     - 0.69
     - 0.74
     - 0.85
     - 1.14
   * - all signal nets
     - 0.85
     - 0.91
     - 0.77
     - 1.02

Setup WNS on this estimate is +49.4 ps with the kit values and -5.2 ps with
the fitted ones, against -69.0 ps extracted. The rest is length. Nets over
100 um are routed 1.30 times their Steiner length, which a per-micrometre
value for every net cannot follow without overstating the short ones.

Setting
-------

``flow/prs/layer_rc.tcl`` holds the fitted values and should be sourced at
the end of ``read_design`` in ``flow/setup.tcl``, after the M9 line::

    source flow/prs/layer_rc.tcl

It leaves M8, M9, V7 and V8 as ``read_design`` sets them. The endpoint
figures above were taken again with the final file, and ``set_wire_rc``
does not change the global-route estimate (the same slack at all 100
endpoints). Because the remaining error is the tree of a few macro and
high-fanout nets, the 20 ps setup margin at global route stays, and the ECO
stage on extracted parasitics still has to close the last paths.

Not checked
-----------

* The endpoint comparison was made on the second pass's database only.
  On the closure pass, built with ``layer_rc.tcl`` (flow 0fc8649), setup
  WNS read -9.14 ps after repair at global route and -24.56 ps on
  extraction, a difference of 15.4 ps against 87 ps before. The worst 100
  endpoints of that pass were not compared one by one.
* Hold, the FF corner and slew were not compared. The SPEF was read for
  both corners, but only setup at SS was recorded.
* ``pin_access`` was not run before the scratch global route. The route
  stage runs it, and the estimate still reproduced the stage's +17.70 ps.
* We did not find why the timer's wire delay on ``u_eng1.row_data[7]``
  exceeds the Elmore delay of the extracted network by 2.6 times.
* The fit rests on one database of this design. A ``set_wire_rc`` fitted
  against Steiner lengths, for placement and the clock tree, was not tried.
* ``scripts/rc_correlation.py`` has no test case of its own.
