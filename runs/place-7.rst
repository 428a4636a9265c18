place-7 (failed)
================

The placer's log reports a worst slack of about −4 ns in its timing-driven
iterations, in every run of this series:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -4e-09

Before global placement the 7,679 test-enable pins on ``scan_en`` are
unbuffered, and their paths read −11.9 ns. This run held ``scan_en`` at 0 by
case analysis during global placement, to keep those paths out of the placer's
timing weights, and released it before the timing report. The store-buffer
region of ``place-6`` went back to the entries alone.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -4e-09
   tns max -160134768.00
   wns max -30364.70

The −4 ns did not change, so it does not come from ``scan_en``. Port buffering
skips an input under case analysis, and the placer's repair skips a constant
net, so ``scan_en`` reached its 7,679 pins through no buffer at all
(``scan_en (in)`` with 7,679 fan-out and 21 ns of delay). The change was
reverted.
