Surviving mutants
=================

The sign-off command draws 30 mutants over the RTL. Four survived the bench of
``241b936``: the ingest tile-number gate of half 0 stuck at loading on every
tile start, bit 4 of the normalizer's product exponent inverted, the scan
bypass select of the main reset synchronizer inverted, and the ring's
``state == WAIT`` compare also true in the send state.

The reset synchronizer's mutant was not invisible after all. The old reading
looked only at functional mode, where the main domain leaves reset two
``clk`` edges earlier than it should. In scan mode the mutant puts the
synchronizer in the path, so the release comes two edges later. The
``resets`` run now stops ``clk`` before ``rst_n`` rises and counts the edges
that a register read then needs: 9 in functional use and 7 in scan mode on the
RTL, 7 and 9 with the mutant. A partial sign-off run (bench and mutants) of the
new bench caught 27 of the 30 mutants.

The other three are proved equivalent to the RTL by SymbiYosys, each on the
patched RTL against the unpatched one at the smallest module that holds it
(``make prove-mutants``, run on ``cee78e1``)::

    ingest_tile_gate: equivalent (rtl/cfpd_ingest.sv; cfpd; smtbmc z3, depth 6; 4 s), expected equivalent
    normalizer_exponent: equivalent (rtl/cfpd_normalizer.sv; cfpd_normalizer; smtbmc z3, depth 20; 91 s), expected equivalent
    ring_answer_seen: equivalent (rtl/cfpd_ring.sv; cfpd_ring; abc pdr; 387 s), expected equivalent

Each proof refuses a planted change that a port can see
(``make prove-mutants-bad``)::

    ingest_tile_store: different (rtl/cfpd_ingest.sv; cfpd; smtbmc z3, depth 6; 3 s), expected different
    normalizer_exponent_bit3: different (rtl/cfpd_normalizer.sv; cfpd_normalizer; smtbmc z3, depth 20; 15 s), expected different
    ring_answer_code: different (rtl/cfpd_ring.sv; cfpd_ring; abc pdr; 33 s), expected different

The equivalence checker of the flow was tried first on the normalizer mutant.
It pairs registers, so it reported the inverted register as a difference,
which is why these proofs are sequential.

Limits of the proofs: the ring proof holds only under the interface's reset
rules (each reset low for four ``ring_clk`` edges, at least two ``clk`` edges
to each ``ring_clk`` edge), and fails without the ``rst_n`` length rule. The
ingest proof needs lemmas on the order of the ensemble halves, which are
proved with it. Every proof starts both copies from all zeros and treats the
clock gates as enables. The sign-off command still counts the three as
survivors, since it does not read these proofs. The new ``resets`` check stops
``clk`` for a few cycles, which the interface does not forbid but does not
name as normal use either.

Release 2.0
-----------

The sign-off command's mutants check on the gated RTL (sign-offs 10 to 12,
commit ``dfad5b6``, and before layout) caught 27 of 30 and 19 of 20, with
one of the 30 proved equivalent by the command. Its survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - answer
   * - 7, all
     - ``write_half == 1'(half)`` stuck at 1 in the enable of
       ``u_ingest.g_half_tile[0].u_tile_gate`` (release 1.0)
     - proof case ``ingest_tile_gate``, equivalent
   * - 23, all
     - ``u_projector.g_unit[1].u_unit.stage_component`` never reset
     - proof case ``projector_stage_component``, equivalent (72 s)
   * - 24, all
     - ``u_ring.state[0]`` stuck at 0 in the logic of ``answer_seen``
       (release 1.0)
     - proof case ``ring_answer_seen``, equivalent (736 s)
   * - 108, control
     - ``|stage_valid[1:0]`` stuck at 1 in the enable of
       ``u_projector.g_unit[2].u_unit.u_pipeline_gate``
     - proof case ``projector_pipeline_gate``, equivalent (150 s)

Draw 108 is the only mutant of a new clock-gate enable in the draw. Its extra
loads reach pipeline tags that are read only under their valid bits, but the
command's proof, a miter of the whole design with signal correspondence and
20 s of CPU, left it undecided, so it counts as a survivor rather than as
proved. A mutants run of the same RTL with the configuration's patience
raised from 3 to 10 (a scratch copy, ``--only mutants``, on ``8cf853d``) gave
the same verdicts: the command's proof of draw 108 keeps its limit of 20 s of
CPU, whatever the patience, and ended without an answer again. The project's
proof works on ``cfpd_projector_unit`` alone, from a
start of zeros with every input free and ``scan_en`` low, by k-induction at
depth 10, and also asserts every same-named internal signal equal. The new
planted counterparts, ``projector_pipeline_issue`` (the ``active`` term
dropped from the same enable) and ``projector_stage_valid`` (``stage_valid``
without reset), are refused at steps 2 and 6. The proof script now applies
patches without fuzz, maps memories before it removes clock gates, and can
free a register's start value (``free_init``), without which a lost reset
would be checked only from the reset value.
