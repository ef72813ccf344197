R0: delay loop rules, reference model trials
============================================

The first loop rules applied every slope update within the band and saved the
slope of the band's last RB. The model's ``converge`` case (1 antenna, band
start 40, a three-path channel within 150 ns, user data at -25 dB) gave, for
the residual interference over the input interference at symbols 2 to 5::

    converge  As specified   -25.6, -23.2, -25.4, -17.9 dB

Cause. The RB-to-RB phase also follows the channel's own delay spread, so the
slope of the band's last RBs carried up to 98 ns of error into the saved
slope. In tracking, every mid-band update turned the later RBs against their
stored estimates, which follow only at the smoothing rate.

Fix. Acquisition saves the mean slope of the last 64 band RBs. Tracking keeps
the slope through the band and moves the saved slope once per
antenna-symbol by the summed error. A second trial over 14 symbols showed the
slope creeping by 0.036 ns per occasion because the normalizing shifts round
down (-31.2 dB at symbol 13). Summing ``2 e + 1`` removed the bias.

.. list-table::
   :header-rows: 1

   * - Rules
     - converge, symbols 2 to 5
     - converge, symbol 13
   * - First rules
     - -25.6, -23.2, -25.4, -17.9 dB
     - not run
   * - Mean slope, end-of-symbol update
     - -35.2, -38.1, -39.1, -37.2 dB
     - -31.2 dB
   * - With the unbiased error sum (committed)
     - -35.2, -38.1, -38.7, -40.0 dB
     - -42.3 dB

Figures from ``python3 gen_cases.py`` and ``python3 gen_cases.py converge
--symbols 14`` in ``model/`` on 2026-12-22. A drift of 0.02 ns per symbol
still costs about 10 dB by symbol 13 (``model/README.rst``).
