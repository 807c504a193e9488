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
   * - eco-signoff-1
     - ``dmt_dsp_eco``
     - twelve runs, eco/tb.patch of commit ade8b3c
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - PASS
   * - eco-function-2
     - ``dmt_dsp_eco``
     - twelve runs, eco/tb.patch of commit 64e64d7
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - PASS
   * - eco-signoff-2
     - ``dmt_dsp_eco``
     - twelve runs, eco/rtl.patch of commit 3e8a147, eco/tb.patch of commit 64e64d7
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - PASS
   * - make ci
     - ``dmt_dsp``
     - twelve runs, commit b7da28a
     - 25 of 30 (83.3%)
     - 19 of 20 (95%)
     - FAIL
   * - make ci
     - ``dmt_dsp``
     - twelve runs with ``rate_timeout_all``, commit 88ee15c
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - PASS
   * - rel11-2
     - ``dmt_lane``
     - twelve runs with ``rate_timeout_all``, commit 88ee15c
     - 27 of 30 (90%)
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

Survivors of the release 1.1 top
--------------------------------

The whole sign-off run of the ECO's top (``signoff/dmt_dsp_eco.toml``, on
the patched design and bench) met both bars and left five survivors. Two of
them change an output under inputs that the Interface allows, and the
padding run now catches both. Survivors 8 and 14 are taken as equivalent
under those inputs. Survivor 95 changes the cycle in which beats leave
``m_axis``, and with it which symbols are lost at a full RX FIFO, both of
which the Interface leaves open, so it stays a survivor with no new check.
The reasons below were reasoned, not proven, and each mutant was also
simulated as a copy of the patched RTL with the mutant written in by hand.

With the padding run's new check, a run of the function checks on the
patched design (run eco-function-2: ``signoff run signoff/dmt_dsp_eco.toml
--only lock,design,bench,coverage,mutants -j 4``, eco/tb.patch of commit
64e64d7) caught survivors 105 and 108: 28 of 30 mutants (93.3%) and 19 of 20
control mutants (95%), against 28 of 30 and 17 of 20 in run eco-signoff-1.
Survivors 8, 14 and 95 remain, as below.

Run eco-signoff-2, on the smaller RTL patch of commit 3e8a147 (shared
incrementer and clock gates in the frame check), drew its mutants again and
left three survivors, which are the mutants 8, 14 and 95 below under new
numbers: 9 (``u_port_2.u_lane_clock.u_run_sync_b.stage1`` never reset), 14
(the same saturation bound) and 94 (``emit`` stuck at 0 in
``u_port_4.u_rx_demapper.append``, now at line 250). None of them lies in
the code that the smaller patch changed. The answers below hold for them as they
stand. Run mutant-copies-3 made the three copies again on the smaller patch,
and each passed all twelve runs, as the patched sources did (Copies on the
smaller patch, below).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Answer
     - Evidence
   * - 8 (all)
     - ``u_port_2.u_lane_clock.u_run_sync_b.stage1`` never reset
     - equivalent while ``pll_b`` runs and ``phy_rst_n`` keeps its minimum
       low time
     - reasoned; the twelve runs pass on the copy
   * - 14 (all)
     - saturation bound of ``u_lane_3.u_ifft16.u_stage2.out_im`` at 255
       instead of 511
     - unreachable, no constellation point reaches 256
     - bound from the model's arithmetic (215 at most); the twelve runs
       pass on the copy
   * - 95 (control)
     - ``emit`` stuck at 0 in ``u_port_4.u_rx_demapper.append``
     - differs only where the Interface leaves the outcome open, no check
       added
     - reasoned; the twelve runs pass on the copy, and five runs traced
       against the design
   * - 105 (control)
     - ``word == 2'd0`` stuck at 1 in ``u_port_2.u_tx_mapper.idle``
     - caught by the padding run's idle edge check
     - the copy fails on lanes 0 to 4, the patched RTL passes
   * - 108 (control)
     - ``idle`` stuck at 1 in ``u_port_4.u_tx_mapper.pad_decide``
     - caught by the same check
     - the copy fails on lanes 0 to 4, the patched RTL passes

The copies change the module, so the mutant acts in every instance and not
only in the one that was drawn. Survivor 14's copy lowers the bound in the
sum branch of stage 2 alone, and survivor 8's replaces only the ``pll_b``
leg's run synchronizer of each lane clock switch.

Survivors 105 and 108
~~~~~~~~~~~~~~~~~~~~~

The Interface (Host streams) says that a beat pushed in the 64th idle cycle
clears the count and that no padded symbol is sent. Survivor 108 decides the
padded symbol in the 64th cycle whether or not a beat is pushed in it.
Survivor 105 also counts the cycles in which the last words of a symbol are
taken once the gearbox holds fewer than ``B`` bits and no beat waits. At 70
bits a symbol its count then starts two cycles before the design's, and the
padded symbol is decided in the 62nd idle cycle.

The padding run now ends with an idle edge check on lanes 0 to 4, which
carry 70 and 72 bits a symbol. Each lane takes an eight-beat transfer into
an empty gearbox, which leaves 22 or 8 bits held after seven symbols, and
then one more beat that the router pushes in the 64th idle cycle. A second
transfer places that beat in the 65th cycle. The padded symbols counted at
the DAC must then be those of a nine-beat transfer (1 at 70 bits, 0 at 72)
and, for the late beat, one more than those of a lone beat (2). The beat is
accepted 94 cycles after the transfer's last beat, which are 31 cycles for
the gearbox to go idle and 63 more. The bench fails if the router takes it
in any other cycle. Both copies fail the run on all five lanes and pass
every other check of it, for example:

.. code-block:: text

   ERROR at 9975.528 ns: lane 2: a beat pushed in idle cycle 64 after 22 bits were left held was followed by 2 padded symbols, expected 1
   ERROR at 11899.528 ns: lane 4: a beat pushed in idle cycle 64 after 8 bits were left held was followed by 2 padded symbols, expected 0

The first line is survivor 105's copy on lane 2 and the second survivor
108's on lane 4, the lanes where they were drawn. On the
patched RTL the sign-off command's bench check passes all twelve runs (18 of
18 items, 27.8 s of simulation in all, against the 40 s that its limit
allows).

Survivor 95
~~~~~~~~~~~

In the cycle in which a complete beat leaves the gearbox, the demapper also
packs the next queued word, at the held count less 64. The mutant packs
that word one cycle later, after the beat has left. Since the count less 64
equals its low six bits, the word then lands at the same place, and the
held bits, the count and the padded symbol's open count after both cycles
equal the design's after the first. A frame start, a padded symbol's drop
and a frame check's drop clear the gearbox the same way in either order. A
word that the mutant still holds when ``LANE_CMD`` bit 0 drains the lane is
dropped by the drain, which lasts until the queue is empty. Nothing is lost,
because the SRAM reads wait for room in the two-word queue. The delay can
hold back the following words and the next beat by one cycle until the
queue empties, which it does in every symbol period while the host takes
beats: a symbol brings at most two beats and four words, and the lane
stores a symbol every 18 lane cycles.

The outputs therefore differ in the cycle in which a beat is offered on
``m_axis``, and with it in the cycle in which the read pointer returns to
the lane. This is the one-cycle packing delay of round 2, since the
expression is the same in the release 1.0 demapper, and the Interface still
states neither a delivery cycle nor a drain rate. The mutant also offers a
beat in the cycle after its gearbox holds 64 bits (Interface, Receive). The
ECO's frame check adds two rules that read the RX FIFO's fill: a symbol read
at 14 or more is no part of a restart mark, and a frame error after such a
fill is an overflow. Both apply only while the host holds ``m_axis_tready``
low until the FIFO is nearly full, where the Interface (Frame status and
recovery) leaves the symbols lost and the fill seen at each read to the
timing. A bench check that held the design to its own cycles there would
copy the RTL's schedule rather than the Interface, so none was added.

The copy and the design were traced on ``m_axis`` in five runs. The beats of
each lane match in order and data in the workload, equalizer and padding
runs. In the first two, which follow the outputs least, 56 and 49 beats
leave one cycle later and none earlier. In the slow_host part of run
``reduced,burst,slow_host`` (seed 2), where a host that takes a beat every
other cycle fills the RX FIFOs, every lane loses different beats in the
copy than in the design, and in the frame_faults part of run
``lost_symbol,frame_faults`` (seed 13) lanes 2 and 5 do. Those losses lie
within what the bench allows and the Interface states, and both pass.

Survivor 8
~~~~~~~~~~

The mutant takes the asynchronous clear off the first stage of the run
synchronizer of lane 2's ``pll_b`` leg, which then samples ``run`` (the
lane's ``LANE_CTRL.enable``, which ``phy_rst_n`` does not clear) at every
``pll_b`` edge, also while ``phy_rst_n`` is low. The second stage is still
cleared, so ``run_b`` is 0 in both while ``phy_rst_n`` is low. At the first
``pll_b`` edge after the release the second stage loads 0 in the design and
the last sampled ``run`` in the mutant, and from the second edge on both
hold the same values. ``run_b`` can therefore rise one ``pll_b`` cycle
early, and it is read only by the leg's open flop, together with the leg's
view of the rate. phy_rate_ctrl clears ``clock_rate`` at the first
``fab_clk`` edge after ``phy_rst_n`` falls and keeps it at 0 until the
lane's reset is released, at least 16 ``fab_clk`` cycles after ``phy_rst_n``
rises. Its three-stage ``pll_b`` view is therefore 0 about 5 ns after the
fall, well inside the 30 ns minimum of the Interface (Resets), and the
``pll_b`` leg stays closed in both until long after ``run_b`` agrees. Only a
shorter pulse, which the Interface allows to leave a synchronizer in its old
state, can open the leg a cycle early. The reason assumes that ``pll_b``
runs, as the Top ports give it. Where ``pll_b`` stops while its leg's rate
view holds 1 and starts again after a ``phy_rst_n`` pulse, that view is
stale at the restart, and the mutant can open the ``pll_b`` leg for two
cycles where the design keeps it closed. The Interface describes no stopped
PLL, and this case was not simulated. Round 2 left a lost reset on a clock
switch synchronizer of the same kind, in code that the ECO leaves as
released, but its record does not name the flop, so the reason is given here
for this one.

Survivor 14
~~~~~~~~~~~

The mutant lowers the positive bound of the stage 2 sum in lane 3's IFFT
from 511 to 255, so a sum of 256 to 511 would saturate. The stage 2 sums are
linear in the twelve slot values and the bin 14 marker, apart from rounding,
and no earlier stage saturates on constellation points. With every slot
component at its largest magnitude (112, at 6 bits a slot) and signed to
match its coefficient, and with the marker in its worst phase, the
imaginary sum reaches at most 214.4 before rounding, and 215 in the model's
own arithmetic, over the eight sum positions of stage 2. Training points
(90) and the restart mark's all-one bits stay within the same magnitude, so
no symbol that the lane can send reaches the bound. Only the difference
branch, which the mutant does not touch, reaches 266. This is the kind that
round 2 listed as a saturation bound that no constellation point reaches,
here in a file that the ECO leaves as released. The bound was computed with
the reference model's functions and not proven on the RTL, which the bench
holds to the model bit for bit on the symbols it sends.

Copies on the smaller patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run mutant-copies-3 ran the twelve bench runs on copies of the patched
sources of commit e767ad4, whose ``eco/rtl.patch`` is that of commit 3e8a147
and whose ``eco/tb.patch`` that of commit 64e64d7, the patches of run
eco-signoff-2. ``make eco-source`` built the patched copy in
``build/eco/src``. Each survivor's copy is that folder copied whole, to
``build/mut/s9``, ``build/mut/s14`` and ``build/mut/s94``, with one file
changed as in the copies of the larger patch. The bench files and every other
RTL file are the patched copy's, byte for byte.

Survivor 9, ``rtl/top/lane_clock.sv``: the ``pll_b`` leg's run synchronizer
takes a one-bit module added at the end of the file, ``sync_2ff_clr`` with
the clear taken off its first stage, which the ``pll_a`` leg does not use.

.. code-block:: diff

   -  sync_2ff_clr u_run_sync_b (
   +  sync_2ff_clr_lost u_run_sync_b (
   ...
   +  always_ff @(posedge clk) begin
   +    stage1 <= d;
   +  end
   +  always_ff @(posedge clk or negedge clr_n) begin
   +    if (!clr_n) begin
   +      stage2 <= 1'b0;

Survivor 14, ``rtl/lane/sdf_butterfly.sv``: a second saturation function,
``saturate_low``, is ``saturate`` with 255 in its positive comparison and
its results unchanged, as the mutant inverts bit 8 of the constant that
``scaled`` is compared with. Only the imaginary sum of the instance with
``DISTANCE`` 4 and ``START`` 8 takes it, which is stage 2 of every lane's
IFFT. The difference branch and the other stages keep ``saturate``.

.. code-block:: diff

   +    if (scaled > 255) begin
   +      return (WIDTH)'((2 ** (WIDTH - 1)) - 1);
   ...
   -      out_im <= upper ? saturate(sum_im) : head_im;
   +      out_im <= upper ? ((DISTANCE == 4 && START == 4'd8) ? saturate_low(sum_im) : saturate(sum_im)) : head_im;

Survivor 94, ``rtl/top/rx_demapper.sv``, line 250, in every lane's demapper:

.. code-block:: diff

   -  assign append = queue0_valid && (!held_count[6] || emit);
   +  assign append = queue0_valid && (!held_count[6] || 1'b0);

Each copy ran through the sign-off command's bench check on a copy of
``signoff/dmt_dsp_eco.toml`` and ``designs/dmt_dsp_eco.json`` in which the
copy's folder replaces ``build/eco/src``, and the patched copy ran on the two
files as they are, one check after another with two runs at a time:

.. code-block:: text

   make eco-source
   signoff run signoff/dmt_dsp_eco.toml --only bench -j 2 --out build/mut/out_ref
   signoff run build/mut/s9.toml --only bench -j 2 --out build/mut/out_s9
   signoff run build/mut/s14.toml --only bench -j 2 --out build/mut/out_s14
   signoff run build/mut/s94.toml --only bench -j 2 --out build/mut/out_s94

.. list-table::
   :header-rows: 1

   * - Sources
     - Bench check
     - Runs passed
     - Time of the twelve runs
   * - patched, no mutant
     - PASS, 18 of 18 items
     - 12 of 12
     - 43.0 s
   * - survivor 9's copy
     - PASS, 18 of 18 items
     - 12 of 12
     - 31.8 s
   * - survivor 14's copy
     - PASS, 18 of 18 items
     - 12 of 12
     - 35.4 s
   * - survivor 94's copy
     - PASS, 18 of 18 items
     - 12 of 12
     - 35.5 s

Every run ended with ``BENCH PASS`` and no ``ERROR`` line. The runs ended at
the same simulated times on all four sources, except that the equalizer run
of survivor 94's copy ended one ``fab_clk`` cycle later (4712.7 ns against
4711.7 ns). That cycle was not traced. The five ``m_axis`` traces of survivor
95 were not made again for survivor 94, and survivor 9's copy was not
simulated with a stopped ``pll_b``.

Survivors of release 1.1 with its repairs
-----------------------------------------

``make ci`` at commit b7da28a (the function checks of ``dmt_dsp`` on the
repaired RTL, twelve runs) caught 25 of 30 mutants of the whole draw, 83.3%
against 85%, and failed. Three survivors are those of the release 1.1 top:
9 is survivor 8 above, 14 is survivor 14 above, and 94 is survivor 95
above, each renumbered by the changed text. Three are new.

- 16, the acknowledge time-out count of lane 4's port stuck at its value:
  that lane never reaches a rate error. The bench's ``phy_dead`` case
  stops one lane's PHY, drawn from the seed, and its lane was not 4. The
  bench gained ``rate_timeout_all``, which stops ``pll_b`` under every lane
  at once and checks each lane's rate error between 1016 and 1064
  ``fab_clk`` cycles after its request; it ends the ``phy_rate`` run. On a
  hand-made copy of the RTL whose lane 4 port alone counts by 0, it failed
  with ``IRQ_STATUS`` 0x00EF0F0F (bit 20 missing), and it passes on the
  design. ``make ci`` at commit 88ee15c then caught 26 of 30 (86.7%) and 19
  of 20 in control (95%).
- 2, the most negative value to which the imaginary part of lane 7's
  coefficients saturates, one step higher. The bench's diverging link ran
  the plain channel at ``mu_shift`` 0 to drive the coefficients into
  saturation, and ``mu_shift`` below 4 now acts as 4, so no bench link
  reaches the bound. A test would need a channel that attenuates and turns
  the band far enough to pull a coefficient past -8.0; none was written.
- 8, one bit of a constant in the prefix metric of lane 0's symbol timing.
  The metric's smallest term changes, and acquisition still picks the same
  offset on every bench channel. It was not analysed further.

Not proven
~~~~~~~~~~

No survivor of this run was proven equivalent. The reasons for survivors 8
and 95 were reasoned on the RTL, and survivor 14's bound was computed on the
model's arithmetic. Survivor 8 with a stopped ``pll_b`` was not simulated.
Survivor 95 loses other beats than the design at a full RX FIFO, as traced
above, and is left as a survivor. The copies of survivors 8, 14 and 95
passed all twelve runs, which shows only that the bench sees no difference.
The mutants check ran again with the padding run's new check in the bench in runs eco-function-2 and eco-signoff-2.

Top sign-off of run rel11-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the top of run rel11-3 (``runs/top_signoff_rel11_3.txt``)
drew the same mutants and left the same survivors, 2, 8, 9, 14 and 94
(26 of 30 and 19 of 20 caught). Survivor 8 reads as follows on the RTL
(reasoned, not simulated): the mutated index makes one sample of each pair
take the low-nibble square of the other sample's difference. On every bench
channel the prefix matches the symbol's end at the true boundary, so both
differences there are 0 and the metric is 0 in the design and in the
mutant, while the other offsets stay far above it; the pick is the same. A
test would need a channel whose prefix differs from the symbol's end by
amounts of 1 to 15 in one sample of a pair and not the other, near an
offset whose metric is close; none was written.

Top sign-off of run rel11-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off run of rel11-4 at commit addb6d3, which did not finish,
caught 26 of 30 and 19 of 20 with the bench of that commit, and the whole
run at commit 0e1ffc5 (``runs/top_signoff_rel11_4.txt``, SIGNOFF PASS, with
the bench of commit 4090239) drew the same and left the same survivors 2, 7,
8, 13 and 94. They are survivors 2, 8, 9, 14 and 94 of run
rel11-3 under new numbers (the same places and changes), and the reasons
above stand for them. Two of the draw fell on the repair's new lines in
tx_fetch, number 20 (the data select of the words) and number 97 (the reset
of ``last_start``), and both were caught.

Lane draw of run rel11-4
------------------------

The lane's sign-off run of rel11-4 caught exactly 26 of the 30 mutants over
all modules and 19 of the 20 in control logic, and left the five survivors
in the table. Survivor 10 lies in the new hold-back of tx_fetch and is now
caught. No short check was found for the other four, and the reasons are
given below. Each survivor was written by hand into one copy of the RTL,
where a plusarg of its own switches it on, so that a single build of the
bench served the design and all five mutants.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Change
     - Answer
   * - 10 (all)
     - ``rtl/lane/tx_fetch.sv:137``
     - ``phase == 5'd3`` stuck at 0 in the overwrite of word 0 of a held
       back padded symbol, so the training symbol sent in its place carries
       the padded symbol's slots 0 to 2
     - caught by the padding run: the DAC check compares every symbol period
       with the training step with the model's training symbol
   * - 5 (all)
     - ``rtl/lane/respread.sv:53``
     - bit 0 of ``low_p_im[1]`` (``d_im[0] - d_im[2]``) inverted
     - reasoned: two coefficients settle one unit away, far inside the
       decision margin
   * - 13 (all)
     - ``rtl/lane/rx_timing.sv:121``
     - bit 7 of ``pair_sum_last[0]`` stuck at 0, in the metrics of even
       offsets
     - reasoned: the metric of the true offset is 0 on every memoryless
       channel, and no other offset can go below it
   * - 17 (all)
     - ``rtl/lane/twiddle_multiply.sv:49``
     - bit 1 of the partial sum of ``product_re`` stuck at 1 in herm_map
     - reasoned: one 64-QAM data symbol in 250 moves at the DAC, and none of
       the symbols that the bench compares exactly
   * - 106 (control)
     - ``rtl/lane/equalizer.sv:134``
     - ``adapt_decided`` inverted
     - equivalent: the inversion on the hold path and the one on ``adapt``
       cancel (survivor 107 of run make-signoff-1)

The reports name a bit of an unpacked array by its place in the flattened
vector, with element 0 in the upper bits. Survivor 5's cell is a ``$sub``,
which only ``low_p_im[1]`` has, and survivor 13's bit 24 is therefore bit 7
of element 0.

Survivor 10
~~~~~~~~~~~

A padded symbol read right after a frame start is held back one symbol
period, and tx_fetch sends the training symbol in that period
(Specification, tx_fetch). The mutant keeps the marker step of the training
code and drops only the overwrite of word 0, so the symbol's bin 14 decodes
as training and its slots 0 to 2 are those of the padded symbol. The DAC
check of the bench had checked only the codes of the periods after the
training at reset.

The check now compares every symbol period whose bin 14 shows the training
step with the model's training vector of its marker phase, the same vectors
that it compares after reset. A period is compared only once the next period
also shows a marker, because a disable can cut the last period short and
leave its marker readable: the first version compared at once and failed
the ``slow_transfers`` test on lanes 0, 2, 4 and 6, whose period 347 was cut
by the disable in the middle of that test. The padding run now prints how
many padded symbols were held back, 2 in all (lanes 5 and 6). On the copy
with the mutant the padding run fails, and the other eleven runs pass::

   ERROR at 1355.086 ns: lane 5: symbol period 70 at the DAC has the training code at marker phase 1 after a frame start, but not the model's training symbol
   ERROR at 1357.753 ns: lane 6: symbol period 70 at the DAC has the training code at marker phase 1 after a frame start, but not the model's training symbol

Survivor 5
~~~~~~~~~~

Every decision part is even at W = 10, since the levels are multiples of
16 and the training points are 0 and +-90, so bit 0 of
``d_im[0] - d_im[2]`` is always 0 and the inversion adds 1 to it. The
spread of the decisions for bins 3 and 5 then gains 1 in its imaginary
part, which is even without the mutant, and the halving in the error takes
1 from the imaginary error of those two tones on every symbol that adapts. The update moves the two coefficients until the
mutated error averages 0, so their products settle about one unit above the
design's in the imaginary part, and a despread part moves by at most one
unit. The largest error of a part on a clean channel is 9.0 of the 16 to a
threshold at W = 10 (Specification, slicer), and the coefficients reach no
port. The mutant can only change a decision whose part lies within one unit
of a threshold, which needs a channel and data placed on a threshold to the
unit and the model's exact prediction of every coefficient. No such test
was written. The copy with the mutant passed all twelve runs, the
dispersive link included, whose equalizer still converges when data
arrives and whose beats are compared with the model's.

Survivor 13
~~~~~~~~~~~

The metric of an even offset loses 128 in each period in which that pair
sum has bit 7 set, at most 1024 over the eight periods, and the metrics of
odd offsets are unchanged. On the plain, inverted and scaled channels, with
or without the loop's one-sample shift, the prefix equals the end of its
symbol at the true offset, so that metric is 0 in the design and in the
mutant. No metric can go below 0, and a lower offset takes a tie only if its
metric is 0 after the mutant, which needs every nonzero pair sum of it to
sit in the masked place and equal exactly 128 (two differences of 8). On
the dispersive channel the smallest metric was 23 at offset 26 on every
lane. The copy printed the offset and metric of each of the 528
acquisitions in the twelve runs: 517 ended on a metric of 0, eight on 23,
and three, in the ``phy_rate`` test, on metrics of 717,663 to 1,100,366.
With bit 7 cleared in the even pair sum, and again in the odd one, every
acquisition printed the same offset and metric as the design, and all
twelve runs passed. A test would need a channel with memory whose metrics
at two offsets lie within 1024 of each other, and a way to see the chosen
offset at the ports. None was written.

Survivor 17
~~~~~~~~~~~

The stuck bit lies in ``((high_rr - high_ii) <<< LOW_BITS) + low_rr``,
before ``low_ii`` is taken off, so it adds 2 to ``Re(D T)`` whenever the
bit was 0, and the carry can reach ``Im Z[k] = rnd(Im P 2**(W-1) + Re(D T),
W)``. The reference model's transmit chain with the change written into its
herm_map leaves the four training symbols unchanged, and changes 80 of
20,000 random 64-QAM data symbols at the DAC (273 samples in all). It
changes none of the 121 symbols of the ``qam64``, ``mixed``, ``qpsk``,
``dispersive`` and ``divergent`` vectors at any marker phase, and these
vectors hold the only data symbols that the bench compares at the DAC
exactly. A received beat does not see a step of one DAC sample. Catching
the mutant with 95% chance would need about 750 exactly compared 64-QAM
data symbols, such as a longer vector from the model's case generator. That
vector was not made. The copy with the mutant passed all twelve runs.

Survivor 106
~~~~~~~~~~~~

This is survivor 107 of run make-signoff-1 under a new number, and the
reasoning there holds: the inverted output of ``adapt_decided`` feeds its
own hold path as well as ``adapt``, so the flop inverts itself in the 15
cycles between the COUNT and UPDATE tokens and ``adapt`` takes the value
loaded. The mutated netlist of run rel11-4 has the inversion on both paths.
The copy with both inversions passed all twelve runs. A copy that inverts
only the value that ``adapt`` takes failed all twelve, the equalizer run
with ``lane 0 received 72af49e4f2e6b438 for beat 0, the model's receiver
delivers f2af49e472e6b438``.

Result
~~~~~~

The bench and mutants checks of the sign-off command ran again on commit
4090239 (``signoff run signoff/dmt_lane.toml --only
lock,design,bench,mutants -j 4``). The draw was the same, the padding run
caught survivor 10 with the lines above, and survivors 5, 13, 17 and 106
remained.

.. list-table::
   :header-rows: 1

   * - Check
     - Run rel11-4
     - Commit 4090239
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%), 3 more proved equivalent
   * - mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - bench
     - 15 of 15 items
     - 15 of 15 items

The bench check gives the Verilator time of each run, in seconds. The
twelve runs took 94.7 s in all against 85.7 s in run rel11-4, both over the
40 s that the sign-off command asks for. The machine was loaded by another
sign-off run, and the time of one run varies by up to half between
repeats: the sign-off command's own two runs of ``one_sided_reset`` without
a mutant took 15.1 and 16.4 s. Run side by side twice, the benches of run
rel11-4 and of commit 4090239 took 10.5 and 10.8 s, and 10.9 and 10.7 s,
for that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Run rel11-4
     - Commit 4090239
   * - ``workload``
     - 1.8
     - 1.6
   * - ``reduced``
     - 12.2
     - 11.2
   * - ``switch``
     - 5.0
     - 5.7
   * - ``registers``
     - 8.4
     - 9.2
   * - ``phy_reset``
     - 7.9
     - 8.9
   * - ``lane_reset``
     - 5.7
     - 7.4
   * - ``lane_held``
     - 3.3
     - 3.0
   * - ``equalizer``
     - 1.7
     - 2.5
   * - ``lost_symbol``
     - 12.5
     - 10.4
   * - ``padding``
     - 4.2
     - 4.1
   * - ``dac_power_up``
     - 12.2
     - 11.1
   * - ``one_sided_reset``
     - 10.9
     - 19.4

Not run: the other checks of the lane's sign-off (coverage among them),
the sign-off of the top, and ``make bench-width12``. The copies were built
from the RTL with the mutants switched by plusargs, not from the sign-off
command's mutated netlist, and the bench's count of held back padded
symbols is printed only and fails nothing.
