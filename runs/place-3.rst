place-3
=======

This run changes the load-protect table's RTL for the two causes found in
``place-2``. The floorplan and guides are unchanged. The bench passed on the new
RTL before the run.

* Each bank registers its own protected loads (``ld_active``, ``ld_set``,
  ``ld_tag``, ``ld_bytes``, ``ld_slot`` in ``mob_lpt_bank``), steered by
  address bit 3 as they are accepted, so that the placer can put the registers
  beside the bank. The west-edge load registers in ``mob`` now serve only the
  store buffer. The bank sees the same values in the same cycle, so the ports
  behave exactly as before.
* Commit, rollback and reset reach the set state through one flop per bank
  (``cleared``). In the cycle after the pulse every read of the state is
  masked to empty, and every set that no load writes is emptied at the end of
  that cycle. The state therefore acts as if it had been cleared in the pulse's
  own cycle, and only a few flops see the late input directly.

.. code-block:: text

   tns max -101997.98
   wns max -177.87

.. list-table::
   :header-rows: 1

   * - Path group, worst slack (ps)
     - ``place-2``
     - ``place-3``
   * - ``ret_rollback`` to set state
     - −184.7
     - met
   * - Load register to set state
     - −153.4
     - −177.9
   * - Load register to way SRAM inputs
     - −107.9
     - −77.8
   * - Total negative slack
     - −164,586
     - −101,998

The rollback paths are gone, but the load's own path is no better. Its
registers now sit in the channel, near the SRAM address and queue inputs that
they also drive, and the binary set index is decoded on the way to the state.
The decoder's select lines took 460 ps of the cycle:

.. code-block:: text

     2    3.3   48.3   72.4   72.4 v u_lpt.bank[0].u_bank.ld_set[8]_reg/QN (SDFHx1_ASAP7_75t_L)
     4   30.1  215.1  183.6  297.1 ^ _38499_/Y (INVx2_ASAP7_75t_L)
     2   11.6  148.1   91.1  462.1 ^ _38876_/Y (AND3x1_ASAP7_75t_L)
    16   24.4  161.7   72.7 1232.4 ^ place9154/Y (BUFx2_ASAP7_75t_L)
                59.9    5.5 1350.2 ^ u_lpt.bank[0].u_bank.fill_count[230]_reg/D (SDFHx1_ASAP7_75t_L)
                            -177.9   slack (VIOLATED)
