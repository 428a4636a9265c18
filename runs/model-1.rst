model-1: Murphi models of the messages and the pipeline
========================================================

``make model`` at two threads, on the RTL decisions of the specification.

.. code-block:: text

   mob_msg:  90420 states, 4913152 rules fired in 49s.   No error found.
   mob_pipe: 523472 states, 4640820 rules fired in 64s.  No error found.

An earlier pipeline model kept every load in pipeline registers and still grew
after 383 s at 810,000 states. Loads change no state and depend only on the
registers after their acceptance edge, so the model now checks every possible
load in every cycle without keeping it. The two doublewords became a scalarset,
only byte 0 of one marked store carries a 1, and the liveness proof was
replaced by a progress check in every cycle. The load-protect view uses one set
of 5 ways, because with 2 ways its insert queue of 4 could never fill.

.. list-table::
   :header-rows: 1

   * - Model
     - Before
     - After
   * - ``mob_pipe.m``
     - stopped at 383 s, 810,000 states
     - 64 s, 523,472 states
   * - ``mob_msg.m``
     - 29 s, 63,054 states
     - 49 s, 90,420 states (stores in commit and rollback cycles added)

With the RTL's store-buffer ready rule in the pipeline model, the run stopped
with ``store port held with a free entry``. After 3 stores (``SB_ENTRIES`` - 1
in the model) and one idle cycle the ready stayed low until commit, which the
region cannot reach. The rule assumed a store accepted in every cycle. The RTL
now counts the store accepted in the cycle only when there is one, and the
model uses that rule.

``make model-bad`` ran a broken copy of each model. The pipeline copy without
the merge overlay stopped with a read of an undefined copy byte, and the
message copy with ``st_ready`` independent of the load readies stopped with
``store accepted ahead of the older load of its bundle``.

Not checked: the full-size wrap arithmetic, byte spread over a line, the
drain rate, the fault pipeline to the port and the counters (see the
specification, Model results).
