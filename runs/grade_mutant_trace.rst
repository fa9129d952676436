Grade mutant trace
==================

The 1 GHz grade's top keeps a third surviving mutant in its draw (run Grade first sign-off):
the first stage of the register request's synchronizer (u_reg_block.u_request_sync, bit 0)
clocked on the falling edge of clk. The draw on the 850 MHz tops catches the same mutant in the
workload run at 1.176 ns. Its row in the sign-off pending list gave a cause reasoned from the
two clocks alone. This run traced it in a probe copy of the bench, outside the repository; the
locked bench was not changed.

Set-up
------

The patched RTL and the locked bench of run Release 1.3 were copied to a scratch folder, with
the mutant made in RTL at the same flop (a parameter of the synchronizer set on that instance
alone). The probe copy of the bench adds prints of the handshake's signals and a plusarg that
overrides the fabric clock's random offset after the seed has drawn it, so that every later
draw stays the same; without the new plusargs its output equals the locked bench's. Every run
is the simulator's own bench run on one core, 2 to 6 s each, 570 runs in all.

Trace
-----

At 1.0 ns the fabric's rising edges meet clk in two phases, 0.127 and 0.627 ns after a rising
edge of clk at the workload run's offset. One of the two always lies in the high half of clk. A
request that changes there is taken by the mutant's first stage at the falling edge, half a
cycle early, so the synchronized request comes a clk cycle early and the transfer ends a fabric
cycle sooner::

   clean   39.627 ns: request 0, 0.127 ns after clk rose (clk high)
   clean   40.500 ns: stage1_n 1
   clean   47.127 ns: acknowledge_sync 0
   mutant  39.627 ns: request 0, 0.127 ns after clk rose (clk high)
   mutant  40.000 ns: stage1_n 1
   mutant  44.627 ns: acknowledge_sync 0

The mutant therefore acts at 1.0 ns as well. The locked crossing run prints the effect (one
register write takes 7 fabric and 18 core cycles with the mutant, 8 and 20 without), but the
bench bounds a transfer only to 2 to 16 fabric cycles, so nothing fails.

The catch at 1.176 ns comes from the tile status check after the prefill. Its wait for a quiet
block is already met when it starts, so it reads TILE_STATUS_0 while the extract FIFOs still
hand out their 64 entries. The CTRL write and the status read take 20 ns, 17.5 ns with the
mutant. The drain takes about 17 ns at 1.0 ns and 20.0 ns at 1.176 ns, so only at the slower
clock can the shortened read finish before tile 0's last entries leave, and the check reports
"prefill: tile 0 count 126, expected 127".

.. list-table:: Workload run, seed 1, fabric clock offset swept from 0 to 2.45 ns in 0.05 ns steps
   :header-rows: 1

   * - Period
     - Clean design fails
     - Mutant fails
   * - 1.0 ns
     - 0 of 50
     - 0 of 50
   * - 1.176 ns
     - 0 of 50
     - 19 of 50

The same check fails on the clean design from a period of 1.18 ns (2 of 10 offsets at 1.18 ns,
8 of 10 at 1.25 ns): at 1.176 ns the locked bench passes it by less than one core cycle.

Outcome
-------

The row mutant-top-1000-19 now gives the traced cause, and the README lists the bench's two
weaknesses: the handshake's latency is not checked, and the prefill status check races the
FIFOs' drain. The mutant survives as before, since the bench is locked.

Not run: the simulator here draws other random numbers than sign-off's (the fabric offset for
seed 1 is 0.877 ns here and 1.930 ns there), so the locked workload run at 1.176 ns did not
reproduce sign-off's catch with its own plusargs; the same failure came at 19 offsets and in
the drain run (seed 7). Random flop start states, other tests' sweeps and any gate-level or
timed simulation of the synchronizer were not run.
