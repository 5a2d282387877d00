ECO model 1: the pending-commit model on the patched lane (draft)
================================================================

The late change is kept as patches in ``eco/`` on the frozen sources. This run checks the protocol
models after ``eco/0002-read-after-write-model.patch``, which makes the pipeline model compare a
read with the pending commits as the patched RTL does (``eco/0001-read-after-write-rtl.patch``).
The models were run on the patched copy with two threads::

   make eco-source
   make -C build/eco/source/model/protocol BUILD=$PWD/build/eco/scratch/model

Rumur is Debian's package ``rumur``. The run passed (exit 0): every variant that must hold found
no error, and every broken variant stopped with the error that it is there to show.

What changed in the model
-------------------------

Before the patch a read asked for one word and moved its row, and the rule compared that one row.
The lane reads otherwise. A refill takes its stream's next word and, when it can, the word after,
which sits in the other SRAM of the pair and may lie in the next row. A drain takes both words of
one row. The patched model reads a first word and optionally the next word, uses exactly the words
that it reads, and holds the read while a pending commit targets the row of either word, as the
commit unit does. ``STALL_MATCH`` 3 (``pipeline_first_row``) compares only the first word's row and
is the new broken variant. The starvation count now counts every cycle in which the rule matches.
The time limit went from 300 s to 600 s, because the pipeline run takes about 270 s.

Results
-------

.. list-table:: Pipeline model, before (protocol models, section Results) and after the patch
   :header-rows: 1

   * - Variant
     - Result
     - States before
     - States after
     - Rules fired after
     - Time after
   * - ``pipeline``
     - no error
     - 48,657
     - 113,637
     - 23,743,118
     - 270 s
   * - ``pipeline_no_stall``
     - read returned a stale word
     - 3,669
     - 2,138
     - 47,396
     - below 1 s
   * - ``pipeline_no_stall_no_hold``
     - read returned a stale word
     - 3,602
     - 2,696
     - 54,196
     - below 1 s
   * - ``pipeline_word_stall``
     - read returned a stale word
     - 1,032
     - 3,315
     - 75,480
     - below 1 s
   * - ``pipeline_first_row``
     - read returned a stale word
     - none
     - 7,296
     - 212,432
     - 1 s
   * - ``pipeline_read_first``
     - read held by pending commits too long
     - 78,006
     - 169,007
     - 30,573,038
     - 116 s
   * - ``pipeline_space_late``
     - read held by pending commits too long
     - 74,895
     - 197,012
     - 49,446,030
     - 173 s

The message model is not touched by the patch and repeated its figures (``messages`` 3,757 states,
``messages_read`` 7,079, ``messages_large`` 28,883, and the three broken variants with their
errors). The whole set took 9 min 40 s. The broken variants stop at the first error that either
thread finds, so their state counts and traces move from run to run. An earlier run of the same
model, before the time limit was raised, stopped ``pipeline_space_late`` after 7,070 states in 1 s
and this one after 197,012 states in 173 s.

::

   pipeline.log:             No error found.
   pipeline.log:             113637 states, 23743118 rules fired in 270s.
   pipeline_first_row.log:   read returned a stale word
   pipeline_space_late.log:  read held by pending commits too long

What the run leaves out
-----------------------

- Six of the eight table entries, the other pair (only its delay of up to two cycles), commits
  written two at a time, fill runs longer than two cycles and more than one read at the grant point.
- Strides are covered only as far as four words a buffer allow: the second word is the next word,
  which at that size stands for every pair of an even and an odd word.
- The RTL's compare itself is not proved equal to the model's. It was checked in simulation, on the
  commit unit alone, against a reference of the rule over 8,000 random row sets.
- The pipeline run uses 270 s of its 600 s, and ``pipeline_space_late`` up to 173 s. A slower
  machine or a larger table needs a new limit.
