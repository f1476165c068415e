====================
Run 055: release 1.6
====================

Run 055 built release 1.6 on a clean clone with an empty build folder and
signed it off with ``--release``. The clone was made at 725567b and built
with ``make speed_layout speed_views`` (511 s), then brought to 648f717,
whose later commits change no input of the build (records, documents, the
faults of the configuration and the recorded figures), so every stage was
up to date. ``make signoff SIGNOFF_FLAGS=--release`` then took 3,670 s and
ended with rc 0::

    PASS  faults       8 of 8 items passed, 2385 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gec-1600: 31 passed; not applicable: frozen, antenna, levels
    checks: all passed
    views_check: passed but for the open sdc_func_ss
    speed_lef_check: the abstract of release 1.6 equals that of release 1.0, passed
    gates: 0 errors
    runs_bench: runs_mixed failed, open in signoff/pending
    runs_bench: passed
    signoff: every check passed

The final DEF has the SHA-256 b16eda43..., that of run 053 and of CI run
054, and the clone was unchanged at the end. Commit 648f717 is tagged
``v1.6``.

Two items stay open in ``signoff/pending``, both the project's own:
``runs_mixed`` (160.101 cycles a symbol when a 65,536-byte run is followed
at once by random subtrees) and ``views_check_sdc_func_ss`` (the hand-off
SDC reads SS hold 2.2 ps higher than the project constraints in OpenSTA).
The sign-off command had nothing open.
