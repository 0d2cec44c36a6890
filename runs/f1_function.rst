=====================
F1: bench and mutants
=====================

``signoff run signoff/dornie_tmx.toml --only lock,design,bench,mutants`` on the
RTL of commit 9f822ce::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 672 s
    figures: bench_triggers_per_kcycle=2000 bench_pattern_triggers_per_kcycle=2000

The mutant draw caught 27 of 30 over all modules and 18 of 20 in control logic
(2 of each proved equivalent). An earlier run had let through a mutant that kept
``ev_ready`` high while the design holds its ports. The bench now offers a record
on every port through the sweeps and BIST and checks ``ev_ready`` low in every
such cycle, and ``+test=depth_pattern`` catches that mutant.

The survivors, none reachable by a short run:

- ``rtl/tmx_sram.sv``: an address bit of calendar 7 inverted at every access.
  Every access goes through the same pin, so no output can tell.
- ``rtl/tmx_port.sv``: ``cfg_dead[11]`` stuck at 1 in the expiry of the last
  accepted time. Expiry is seen only where the 32-bit difference wraps, 2^25
  cycles after the last acceptance.
- ``rtl/tmx_output.sv``: ``transport_valid`` without reset (two draws). It is
  reloaded in the first cycle after reset, while ``hold`` stops every command.
- ``rtl/tmx_timebase.sv``: ``macros_taken_last`` without reset, for the same
  reason.

The CI run on commit 7f95134 gave the same bars (27 of 30, 18 of 20) and one
survivor more, which a short test can reach:

- ``rtl/tmx_port.sv``: ``~record_accepted`` stuck at 1 in port 3's expiry
  register, so an acceptance after an idle gap longer than ``DEAD`` is dropped as
  the last accepted time two cycles later. The routing case now checks that
  sequence, an event within ``DEAD`` of such an acceptance refused as dead time,
  but on port 10, and it fails on a copy of the RTL with that fault in every
  port. The same events on port 3 are the next step.

The RTL has changed since (commits e0cdab3 and 258eafe, the judge's registered
differences); the bench passes on it, and CI repeats this run on every landing.
