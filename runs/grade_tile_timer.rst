Grade tile timer comparison
===========================

The tile's timing in the layout tool is set beside sign-off's timer (OpenSTA) by
``make flat-timing-tile``. On the 1 GHz grade's tile (run Grade first sign-off) the layout
tool read register setup 5.03 ps below sign-off's at SS and 2.62 ps below at FF, where the
check allows 1 ps; the 850 MHz tile agreed.

Cause
-----

Both timers ran the same script on sign-off's final netlist and SS parasitics of the grade's
tile (as in run Grade first sign-off), and each reported the worst path with its input pins
and every arc's table delay (``report_dcalc``) of the gate where they part, instance
``g_bank_1.u_bank_1/_07162_`` (OA331x1_ASAP7_75t_L):

- A1 and B1 of that gate share one net, and A2 and A3 another.
- Each of the gate's conditional arcs from A1 to Y reads the same table delay in both timers
  (the largest falling one 49.90 ps at 22.4 ps input slew, within 0.01 ps).
- On the path, sign-off's timer takes 52.39 ps for the falling arc (49.90 ps with the 5%
  derate) and the layout tool 57.00 ps, more than any of the gate's arcs gives at that slew
  and load.

The layout tool's help names the setting: by default it times a gate's inputs that carry one
signal as switching together, and with the setting at 0 one by one, from the tables. Read again
with the setting at 0, the same gate took 52.40 ps and the tile's worst register path
+42.88 ps, against +42.86 ps at sign-off. The 850 MHz tile's worst path holds no gate with
inputs on one net, which is why it agreed.

Change
------

The check now reads the tile twice in the layout tool. With the inputs on one net timed one by
one (the tools' hook that sets it, named in the tools README), its register slacks must agree
with sign-off's timer within 1 ps, as before. In its default reading, which the flat timing of
the tops also takes, no register slack may lie more than 1 ps above sign-off's. The bad case
(setup uncertainty raised by 2 ps in sign-off's timer) fails both readings. The 850 MHz lane of
``make signoff`` now runs the check on its own tile too; before, only the grade's lane ran it.

Results on the working build (``make flat-timing-tile`` and ``make GRADE=_1000
flat-timing-tile``)::

   pqs_tile_1000, one by one: func/SS registers setup +42.88 ps here, +42.86 ps at sign-off's timer (+0.02)
   pqs_tile_1000, default:    func/SS registers setup +37.83 ps here, +42.86 ps (-5.03, at most 1 above)
   pqs_tile_1000, default:    func/FF registers setup +477.85 ps here, +480.47 ps (-2.62, at most 1 above)
   pqs_tile, one by one:      func/SS registers setup +65.97 ps here, +66.07 ps (-0.10)
   pqs_tile, default:         func/SS registers setup +65.85 ps here, +66.07 ps (-0.22, at most 1 above)

Register hold agreed within 0.01 ps in both readings, at both grades, in every mode and
corner. The row flat-timing-tile-1000 is closed. The tops' flat timing keeps the slower default
reading, so its setup figures (run Grade first sign-off: +5.3 ps on an insert port) are unchanged.
