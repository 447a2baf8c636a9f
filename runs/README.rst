Implementation runs
===================

Each row is one run of the bank flow (``make report-bank``) into
``build/pag_bank/``.
Slack is at SS (0.63 V, 100 C) with placement parasitics, ideal clocks,
28 ps setup and 8 ps hold uncertainty, 5 % OCV and 10 % on the macros.
Utilization counts cells, taps and macros over the core.
Overflow is from a global route on M2 to M6 after placement.
No run has been routed in detail yet, so there is no DRC count.
The records beside this file explain the runs that changed the flow or the
floorplan.

====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================
Run                    Date       Commit                   Stage    WNS ps   TNS ps Hold   Overflow DRC   Utilization    Cells (synth,
                                                                                    ps                                   placed, SLVT)
====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================
pag_bank-01            2026-12-25 a0a037c, bank RTL        placed   +58.2    0      +28.8  not run  n/a   43.4 % of      14,791, 15,289,
                                  not yet committed                                                       19,109 um2     10.0 %
pag_bank-02            2026-12-25 a0a037c, bank RTL        placed   +52.4    0      +27.7  not read n/a   43.2 %         14,542, 15,048,
                                  not yet committed                                                                      11.6 %
pag_bank-03            2026-12-25 5403054                  placed   +22.6    0      +29.7  0        n/a   43.5 %         14,503, 15,201,
                                                                                                                         8.2 %
pag_bank-04            2026-12-25 5403054                  placed   +46.3    0      +29.3  0        n/a   50.0 % of      14,503, 15,156,
                                                                                                          16,602 um2     8.2 %
====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================

Records:

- ``pag_bank-01-scan-enable.rst``: the scan enable net was left unbuffered
  (runs 01 to 03).
- ``pag_bank-02-outline.rst``: the outline was resized from the first
  placed runs (run 04), with ``pag_bank-04-placed.png``.
- ``pag_bank-03-ci-checks.rst``: each check of ``make ci-bank`` was seen to
  fail on a bad input.
