R4: mutants
===========

``signoff run signoff/rim_top.toml --only mutants`` on the RTL of commit
``9f1bddd``.

The first run caught 24 of 30 over all modules (85% needed) and 15 of 20 in
control logic. Five of the six survivors of the first draw sat in partitions
other than ``u_part0``, and every case then enabled partition 0 alone, so no
other copy was compared with the model. The cases now enable all eight
partitions (the bench costs the same, about 35,000 cycles a second), and the
bench re-reads STATUS after each clear.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time (-j 4)
   * - First
     - 24 of 30
     - 15 of 20
     - 1,122 s
   * - All partitions enabled
     - 26 of 30
     - 17 of 20
     - 775 s
   * - STATUS re-read after each clear
     - 26 of 30
     - 17 of 20
     - 1,091 s (-j 3)
   * - Cases ``long``, ``fullscale``, ``track177`` and the first beats after a
       core reset added (RTL of commit ``7094bac``)
     - 28 of 30
     - 17 of 20 (1 proved equivalent)
     - 991 s (-j 3)

The ``save_near`` survivor fell to the ``long`` case, and the clip of the
channel sample to the ``fullscale`` case, whose stored channel parts reach
about 28,900. The survivors of the last run change nothing at the ports; the
verification plan gives the reason for each. Survivors of the second run and
what they change:

- ``rim_correlator.sv`` saturation of the channel sample at -32,768. The
  largest RB sum (12 x 65,536) scales to 32,640, so the clip itself never
  acts, but the mutant's constant (-24,576) does once a stored part passes
  it, which the ``fullscale`` case now does.
- ``rim_partition.sv`` read request outside the band. The word read is never
  used, and a write that meets such a read only waits one cycle.
- ``rim_delay_track.sv`` reset of the saved slopes. The first load after a
  core reset always flushes and preloads them.
- ``rim_delay_track.sv`` limit on pending pushes beyond the band, and the
  error added to the saving sum on the very cycle an antenna-symbol ends,
  which no stream reaches because the last error lands at least 10 cycles
  after the last band beat.
- ``rim_delay_track.sv`` ``save_near``, a window opening for the antenna
  whose save is still in flight, and ``rim_frame.sv`` the reset of
  ``tlast_p``. Both are reachable and get tests of their own. The write-1-to-
  clear of FRAME_ERR[6], which survived the second run, was caught once the
  bench re-read STATUS after each clear.
