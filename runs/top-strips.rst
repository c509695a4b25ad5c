==========================================
Top: rows over the strips, routed repair
==========================================

Runs top-strips-a to top-strips of the run table, all on the top's netlist of commit 727d2af (the synthesis of run top-reorder, which none of them changed) and the partition of that build, at 8 threads unless a row says otherwise.
Setup slack is at the slow corner as the flow reads it.

What the routed top of run top-reorder showed
==============================================

* Utilization: timing repair filled the strips' rows to 93.7% of the placeable area (44,615 cells against 22,442 from synthesis; 18,908 of them setup repair's buffers).
* Spread: placement put part of the merge strip's logic into the read and south strips, across the upper SRAM row.
  The register ``u_bin_writer4.pointer[0]`` stood at (22.5, 92.5) um in the south strip; the net from the inverter at (137, 582) in the read strip to the chip select of ``u_bin4`` took 3,300 um of wire round the SRAM row for 566 um of height, and its last driver took 1.91 ns.
* The clock tree followed the registers there: a leaf in the read strip fed registers in the south strip through 1,962 um of wire.

Runs
====

==================  =====================================================================  ==============================================
run                 change                                                                 result
==================  =====================================================================  ==============================================
top-strips-a        rows over the whole height of every strip (trial)                      place +0.125, cts -0.023, grt -0.326 / -15.39
top-strips-north    as a, but the north strip only in its old rows (trial, 7 threads)      grt -0.662 / -16.41, route -1.264 / -41.90
top-strips-fence    as north, with the reorder's registers in a region at the east ends    place -1.065 / -286.41 (legalization moved cells
                    of the read and south strips (trial)                                   up to 1,430 um)
top-strips          as a, with slew and load repaired on the global routes, and the       grt -0.332 / -8.67, route -0.251 / -5.74,
                    routed repair stage (commit eef670b)                                   repair -0.107 / -0.48, no slew miss
==================  =====================================================================  ==============================================

Top-strips-a placed the same netlist at 36.4% of the larger placeable area (check limit 70%) and kept the logic beside its SRAMs: the SRAM chip-select path and the tracker's crossing paths left the worst list.
Keeping the north strip to its old rows moved the merge network's streams and the reorder's local skids elsewhere, and made global routing worse (-0.662 against -0.326), so it was not kept.
A region for the reorder's registers kept them in place, but the dispatcher then moved into the merge strip and legalization moved cells up to 1.43 mm, so it was not kept either.

A run in which the partition went through the new stage as well (its repair added 149 buffers and changed its timing views slightly) synthesized the top anew from those views, and the same floorplan then gave -1.171 ns at global routing and -1.201 ns after routing, with the reorder's dirty-bit lookups spread over the merge strip.
The partition therefore passes the stage unchanged, and its views stay those of its sign-off.

Routed repair
=============

The stage's rounds on run top-strips (``logs/repair.log``), as slew pins, load pins, setup WNS and hold WNS over both corners:

=================  ===========  ==========  ===========  ==========
step               slew pins    load pins   setup (ns)   hold (ns)
=================  ===========  ==========  ===========  ==========
routed             88           0           -0.251       +0.093
round 1            25           0           -0.292       +0.077
round 2            9            0           -0.150       +0.075
round 3            0            0           -0.106       +0.075
=================  ===========  ==========  ===========  ==========

Round 1 made seven slow clock drivers stronger and put 53 clock buffers before 82 late capture registers.
The misses left were the return port's data into the reorder's landing registers (``e_cor_data[20]`` to ``landing_rows``, whose clock arrives 0.64 ns before the mean), and ``scan_in[11]`` to the south-west partition's ``scan_in[3]``, a wire of about 2.6 mm round the block.

``signoff run --only slack,electrical,clocks`` on earlier states of the stage (build of the trials):

=====================================  ==================================  ============================  ==================================
stage state                            setup at ss, func                   slew at ss                    clock-pin slew at tt
=====================================  ==================================  ============================  ==================================
one round, no clock or slew margin     -0.105 ns, 20 endpoints, 0.75 ns    47 pins, worst 0.759 ns       152.12 ps on 8 pins (limit 150)
three rounds, stronger leaf drivers    -0.080 ns, 4 endpoints, 0.12 ns     8 pins, worst 0.508 ns        pass
=====================================  ==================================  ============================  ==================================

Sign-off's extraction read up to 8 ps more slew on repaired nets than the flow's, hence the 5% slew margin of the stage.
The worst path of the second line was ``scan_in[11]`` into the south-west partition: the locked port budget of 4.5 ns and the partition's view leave 2.27 ns for the wire, which took 2.35 ns.

The router's own repair in the final stage
==========================================

The router's repair of a routed design (named in ``tools/``) was first called at the end of the repair stage, after its own rounds: it undid its only round there.
Called on the stage's saved database, as the final stage now does, it kept one round (setup -0.107 to +0.028 ns as the flow reads it, hold +0.075 ns).
With its own antenna repair, two nets into address pins of the reorder SRAM were left breaking the antenna rule, which the final stage's routing below met5 cleared once that repair was left out; with a setup margin of 0.15 ns and rounds for any gain it gained nothing and left seven such nets, so neither was kept.

The flow reads ``scan_in[11]`` to ``u_quad_sw/scan_in[3]`` at +0.028 ns and sign-off at -0.072 ns.
Sign-off counts the port budget from ``u_reorder_logic.u_return.head_address[1]``, whose clock arrives at 5.188 ns, and the flow from a register at 5.027 ns; reading the constraints again on extracted wires, as sign-off does, moved the flow's reference by nothing and was not kept.
The wire takes 2.35 ns: six inverters in series that placement left within 300 um of the port (0.67 ns) and three ``buf_16`` repeaters of about 0.4 ns each, by way of the north strip and the west channel.
A trial of the repair stage that also took out pairs of single-fanout inverters on every path under its setup margin (52 inverters in round 1, 88 in all) left the stage at -0.186 ns instead of -0.107 ns as the flow reads it, since slew repair then buffered the longer nets again more slowly, so it was not kept. The same removal limited to paths from input ports (14 inverters in all) took the stage to -0.084 ns and the final stage to -0.007 ns as the flow reads them, and sign-off's setup check then passed; but one net of that repair, into an SRAM pin, was routed again below met5 by the final stage for the antenna rule and broke the slew limit at two pins (0.563 ns against 0.5 at ss).

Run top-strips-2 (commit 9688b1f) keeps the removal on paths from input ports and also routes the nets that break the antenna rule below met5 inside the stage's rounds, so that the next round's slew repair sees their longer wires.
Its rounds: 88 slew pins and -0.251 ns after routing; 14 inverters and five antenna nets in round 1; -0.088 ns and no slew or load miss after round 4; +0.024 ns after the final stage, which routed two more nets below met5.
``signoff run --only slack,electrical,clocks`` on it passed all three checks.

Whole sign-off
==============

``make signoff`` at commit 9688b1f (8 threads; layouts of run top-strips-2), excerpts in ``runs/excerpts/``.

Partition: SIGNOFF PASS, 28 checks, as before (setup +0.455 ns, hold +0.098 ns, 3.80 mW, IR drop 0.02%, mutants 96.7% / 95%).

Top: SIGNOFF PASS, 31 checks, the record check included.

* slack: setup at ss +0.023 ns in func, +4.142 ns in shift; tt +1.189 / +6.589 ns; ff +1.903 / +7.618 ns.
  Hold, both modes: ss +0.313, tt +0.151, ff +0.074 ns.
* electrical and clocks: no slew or load miss; clock-pin slew 122.4 ps at tt (limit 150), skew 0.715 ns, port skew 0.390 ns.
* power 173.6 mW (126.2 mW of it in the SRAMs, whose figures are estimates from their typical view), static IR drop 0.38% (6.8 mV), DRC 0, router violations 0, LVS with the partition inside, wire 4.05 m (was 5.16 m at run top-reorder).
* mutants 93.3% / 100%, lines 99.4%, branches 99.1%, with the same two survivors as before.

Project checks of the same run:

* Flat timing: func slow setup -0.062 ns on four ``e_job_data`` outputs (TNS -0.095 ns), where the partitions' registers, whose clock arrives about 0.3 ns before the top's own, pull the mean arrival earlier; hold +0.050 ns at the fast corner; shift +4.038 ns.
* Partition budgets in the four placements: 183 pin figures over (250 at run top-reorder), worst ``u_quad_sw/scan_out[3]`` 7.20 ns against 3.0 ns.
* Clock insertion at ss: top registers 4.54 to 5.27 ns (mean 4.79), partition registers 4.36 to 4.57 ns, SRAM clock pins 4.56 to 4.96 ns; skew over all 17,261 register pins 0.910 ns (1.233 ns at run top-reorder). At ff 1.58 to 1.88 ns, skew 0.295 ns.
* Scan shift on the final netlists of both levels, latency (9 cycles, bound 11) and the four-state check pass.

The whole run at 3e7fba9 (run top-strips, before the inverter pairs and the antenna routing in the rounds) had passed 29 checks with setup open by 0.072 ns on ``scan_in[11]`` into ``u_quad_sw/scan_in[3]``, and flat timing at -0.019 ns; its record figures were renewed on that build with ``signoff run --only slack,placement,parasitics --record`` and ``--only routing --record``.
