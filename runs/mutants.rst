Mutation runs
=============

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14 of them. The draw depends only on
the text of each expression, so it stayed the same between the rounds
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All
     - Control
     - Result
   * - mutants-1
     - ``dmt_dsp``
     - eleven runs, commit aadc4d5
     - 22 of 30 (73.3%)
     - 15 of 20 (75%)
     - FAIL
   * - mutants-2
     - ``dmt_dsp``
     - twelve runs, commit aeacbd6
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - PASS
   * - lane-route-3
     - ``dmt_lane``
     - workload and switch runs only
     - 23 of 30 (76.7%)
     - not reported as failing
     - FAIL
   * - lane-route-4
     - ``dmt_lane``
     - twelve runs, commit 163a65b
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - PASS
   * - make-signoff-1
     - ``dmt_dsp``
     - twelve runs, commit c5b2439
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - PASS
   * - make-signoff-1
     - ``dmt_lane``
     - twelve runs, commit c5b2439
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - PASS

Round 1 left survivors in the equalizer, despread, respread, slicer, symbol
timing and the transmit prefix, all in lanes whose data the bench did not
compare exactly. The bench then gained its twelfth run (``equalizer``),
which loops every lane to itself through a dispersive channel and through a
diverging equalizer and compares every received beat with the model's
prediction, and a bit-exact DAC check on every lane after every enable and
reset. Five survivors of round 2 are listed in the bench's record as
unreachable or equivalent at the ports: a saturation bound that no
constellation point reaches, two control flops whose inversions cancel
before they are read, a one-cycle packing delay with no stated drain rate,
and a lost reset on a clock switch synchronizer that only shows when
``phy_rst_n`` falls inside a handover.

The lane's own run draws its mutants in ``u_lane_0`` and ran only two of the
bench runs (run lane-route-3). With all twelve listed in
``designs/dmt_lane.json``, run lane-route-4 caught 27 of 30 (90%) and 19 of
20 control mutants (95%), and the lane's whole sign-off run passed. Its
survivors are a stuck switch-done flag in lane control, one bit of the
symbol timing's pair sum, and one low bit of the Hermitian map's twiddle
product.

Survivors of run make-signoff-1
-------------------------------

Run make-signoff-1 left two survivors that the records above do not name,
survivor 106 of the top and survivor 107 of the lane. Both are taken as
equivalent, survivor 106 only under the inputs that the specification allows,
and neither was answered with a new bench check. Cycles are counted from a
symbol's marker bin at the equalizer, as in the equalizer's schedule.

Survivor 106 (``token[19]`` stuck at 1 in the slicer of ``u_lane_1``) sits on
one register only, the imaginary decision of slot 4, and takes away its hold,
so that it loads in every cycle. The decision is loaded in cycle 19 and read
for the last time in cycle 22, when rx_store registers its second word and
respread registers the sums for the errors that it loads in cycle 23. Up to
the end of cycle 21 the mutant loads the same value as the design, because
none of its inputs can change in that time. The next symbol's code replaces
the symbol code at the end of that symbol's cycle 3, which is cycle 21 of
this one at the earliest, and the despread output holds until the next symbol
shifts in, from cycle 27 on. A flush changes none of these inputs. A data
symbol followed by a training symbol therefore changes the register only
after its last read. Only a change of slot 4 in ``RX_BITLOAD`` in cycles 19
to 21 reaches an output, and the Interface chapter (Lane control) allows
``RX_BITLOAD`` to change only while the lane is disabled or in reset. This
was reasoned and not proven. A copy of the RTL with the mutant made by hand
passed all twelve bench runs, and in six of them the coefficient writes and
RX SRAM writes of lane 1 matched the design's. Where the slot's bit loading
was forced to change while lane 1 received, which the bench never does, 17 of
the 22 symbols whose change fell in cycles 19 to 21 were stored differently.

Survivor 107 (``adapt_decided`` inverted in ``u_lane_0``) inverts the flop's
output, and that output feeds the flop's hold path as well as ``adapt``.
Loaded at the end of cycle 4, the flop then inverts itself in every cycle, so
in cycle 20, after 15 inversions, the inverted output that ``adapt`` takes
equals the value loaded. The two inversions cancel unless another cycle-4
token falls in between, which would need markers less than 16 cycles apart.
Once locked, rx_timing starts a frame every 18 cycles, a flush clears the
tokens, and the equalizer's ``a_marker_spacing`` assertion holds in every
bench run, so the mutant changes no output under any input. This too was
reasoned and not proven on the RTL. A k-induction proof of the token chain,
the flop and ``adapt`` alone, with the decision as a free input and markers
at least 18 cycles apart, passed, and it failed once markers could come 15
cycles apart. A copy that inverts only the value that ``adapt`` takes moves
lane 0's adaptation from the training symbols to those after training, and
the equalizer run rejects it from beat 1 of the dispersive link, so the bench
does catch a wrong adaptation choice on lane 0.
