=====================================================
Runs r31 and r32: repairs stalled on congested guides
=====================================================

Runs r31 and r32 are release attempts, each one ``make signoff`` from a fresh clone with an empty
``build/`` and an empty ``HOME``, at 4 threads: r31 of commit ``5fd62bb`` (the hub in two
rectangles), r32 of commit ``4917b14`` (the divided hub trunks fed from the mux, hub taps on a
125 um pitch). Both stopped in the route stage's first repair after global routing, and both were
stopped by hand. Nothing was routed in detail, and no ECO, hand-off or sign-off step ran.

Up to global routing
--------------------

Both runs reproduced their trial trees of run r30 exactly:

.. list-table:: Tree stage, ss, estimated wires, after the setup repair (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - ``clk_bx``
     - ``clk_mem``
     - ``clk_out``
   * - r31
     - 3.053 to 3.463
     - 3.163 to 3.638
     - 3.184 to 3.596
   * - r32
     - 2.962 to 3.382
     - 3.151 to 3.655
     - 3.243 to 3.547

Setup at the tree stage was +0.811 ns (r31) and +0.763 ns (r32), and every hold pass ended
positive (at least +0.096 ns). The route stage's global route took 10 min 52 s and 10 min 14 s
and ended with 18 congested gcells in each, every one a single track over, so the stage's gate
let both go on::

  global route: 18 congested gcells, at most 1 tracks over

The stall
---------

The first repair after global routing, ``repair_design`` on the guides inside ``global_route
-start_incremental``, printed its first progress line and nothing more::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     41139

Run r31 was stopped after 33 minutes in it. A stack sample of the process showed it inside the
global router, called from the parasitics estimate of a new repeater::

  grt::FastRouteCore::mazeRouteMSMD
  grt::GlobalRouter::updateDirtyRoutes
  est::EstimateParasitics::ensureWireParasitic
  rsz::Resizer::resizeToTargetSlew
  rsz::RepairDesign::makeRepeater

With congestion left in the guides, each incremental update reroutes the changed nets together
with the nets that pass through the congested gcells, so every repeater costs a maze route of the
congested region. In run r18, whose guides had no congested gcell, the same repair ran through.
Run r32 printed the same single progress line (41,258 nets to check) and was stopped after 32
minutes in the repair.

Fix
---

Commit ``df70c06``:

* The layer adjustments hold back 10% of met3 and 5% of met4, against 15% and 10%, and the route,
  probe, ECO, antenna and hold-reject scripts take them from one setting. The route stage's global
  route of r32's tree database then ends with no congested gcell, in 5 min 2 s, with 4.99 m of
  wire against 5.14 m.
* Where the first global route still leaves a congested gcell, the repairs after it work on
  placement estimates, and the nets that they change are rerouted once at the end of each repair.

A second global route of r32's tree database with 40% and 30% held back on met1 and met2 as well
also ended with no congested gcell (1 min 10 s); that setting was not taken, because the lower
layers' adjustments had no overflow to clear.

What was not done
-----------------

Neither run reached detailed routing, so neither has routed clock figures. The repairs on
placement estimates were not exercised in a run, because the fix's global route leaves no
congestion for them.
