030: shift-mode timing of scan_en and the resets, and the base laid again
=========================================================================

Three sign-off checks covered less than they claimed. The four-state check simulated ``LANES = 8`` while the flow
builds ``LANES = 4``, shift mode held ``scan_en`` at 1 by case analysis so that no path from it was timed, and the
reset ports had no removal check in shift mode, where ``scan_mode`` bypasses their synchronizers.

Changes
-------

* ``scripts/fourstate.sh`` takes its lane count from ``flow/config.mk`` and the bench defaults to 4; CI keeps a
  ``LANES = 8`` run besides. ``LANES = 4`` passes in 12 s and fails with the reset left out (commit 1cc71c6).
* Shift mode leaves ``scan_en`` free, and times recovery and removal of ``rst_n`` and ``reg_rst_n`` against the
  propagated clocks. The flow's mode keeps the hold checks of ``scan_en`` and both resets, so that the flow repairs
  them as shift mode times them (commit 1cc71c6).
* The base was then laid again from synthesis with ``make eco`` (8 threads) at commit 1cc71c6, on an empty build
  folder. Hold repair after the tree put a delay cell (``hold20725``) behind the ``scan_en`` port.
* The first sign-off of that base failed two checks::

      fail setup/shift/slow_1p08V_125C: -15.596 ns (at least 0), scan_en to u_regport.address_pin[6]$_DFF_PN0_/SCE; 129 of 17683 endpoints miss
      fail reset/rst_n: in mode shift, reg_rst_n to u_regport.address_pin[0]: logic between stage 1 (u_regport.address_pin[0]) and u_regport.addr_hold[0] takes ...

  The clock-to-clock crossing bound of 8.333 ns also took the clk-referenced launch of ``scan_en`` into the 129
  scan flops on ``reg_clk``, and the reset scheme of the crossing list saw the synchronizer bypass of shift mode.
  Commit c43cb45 starts the crossing bounds of shift mode at each domain's registers and its data and scan inputs,
  gives each reset port a 40 ns bound without hold check only into the other domain's synchronizer of it, and
  adds a crossing entry of scheme ``other`` for the resets in shift mode. The flow's mode reads the same commands
  as at commit 1cc71c6, so the layout was not built again.

Results
-------

``signoff run signoff/tre.toml -j 6 --record`` at commit c43cb45: ``SIGNOFF PASS tre: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``.

=====================================  =========================  ===========================
figure                                 run 029                    run 030
=====================================  =========================  ===========================
setup, func, slow                      +0.273 ns                  +0.196 ns
setup, shift, slow                     --                         +3.415 ns
hold, fast                             +0.026 ns                  +0.030 ns
timed endpoints                        --                         41,489
port skew, func (limit 0.5 ns)         0.151 ns                   0.142 ns
port skew, shift (limit 1.2 ns)        --                         0.821 ns, 5,570 registers
clock slew at typical                  121.6 ps                   122.0 ps
power at typical                       71.8 mW                    71.8 mW
placed cells, cell area                48,394, 804,500 um2        48,413, 804,726 um2
DRC                                    0                          0
=====================================  =========================  ===========================

The shift port skew counts every scan flop as a port register now that ``scan_en`` is timed. ``make
test-input-report`` on sign-off's parasitics, one corner a session::

    scan_en max slow: 5712 endpoints (SCE 5712), worst slack 16.196 ns
    scan_en min fast: 5712 endpoints (SCE 5712), worst slack 0.631 ns
    rst_n min fast: 5446 endpoints (RESET_B 5438, GATE 8), worst slack 0.190 ns
    reg_rst_n min fast: 86 endpoints (RESET_B 86), worst slack 0.326 ns

``CHECKS_ONLY=1 PART=base bash scripts/signoff.sh`` ran the own checks on this base: the timing-error stage (2.30
to 3.67 ns more slack than the rest of each lane), the floorplan check, scan flush (9 chains shift 5,697 flops),
idle power (13.1%, 9.21 of 70.1 mW), clock lead (1.220 ns), port clock (offsets -0.149 to +0.135 ns) and leaf
fanout (0 of 1,236 leaves over 6), four-state (``LANES = 4``), the views (every model arc within 6.2 ps of the flat
block, read-back within 1 ps in both modes) and the spare report (890 spares, 1.84% of the placed cells, 13,775 um2,
49 groups, every logic cell within 238 um of a group), each with its failing case: 17 passed, 0 failed.
