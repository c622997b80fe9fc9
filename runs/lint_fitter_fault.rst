.. ============================================================================
.. lint_fitter_fault.rst : RTL lint and fitter bench on a fitter without tbl_busy
.. ============================================================================

RTL lint and fitter bench on a bad input
========================================

The fault is one line of ``ldc_fitter`` removed, the driver of the busy term
of the calibration table::

  assign tbl_busy    = tbl_read;

Verilator reads the undriven net as 0. A pass asked for in the cycle after a
table access is taken then begins in the cycle that the table read lands,
one cycle earlier than with the line, and takes the gaze one cycle earlier.
The coefficients are the same; what changes is the cycle in which the pass
begins and which gaze sample it takes when one is accepted in that cycle.

Both checks below ran on commit b0b8385 (RTL of d8f5a47), first on the
unchanged sources and then on a scratch copy of the repository with the line
removed, which was not kept. Each also seeds the fault itself at every run
and fails unless it is caught.

1 Lint (``make lint``)
----------------------

On the unchanged sources::

  ldc_lane: 5 messages, 5 waived
  ldc_top: 2 messages, 2 waived
  seeded fault: UNDRIVEN on tbl_busy reported
  LINT PASS

The five waived messages are ``UNUSEDPARAM`` on sizes in ``ldc_pkg`` that a
level's RTL does not read (lane: ``PIXEL_W``, ``SEG_PIXELS``, ``MERGE_DEPTH``,
``AXI_AW``, ``AXI_DW``; top: ``SEG_PIXELS``, ``MERGE_DEPTH``). On the copy
without the line, the check returned 1::

  FAIL ldc_top/UNDRIVEN: rtl/ldc_fitter.sv:94: Signal is not driven: 'tbl_busy'
  FAIL fault/seed: the line to remove is not found once in rtl/ldc_fitter.sv
  LINT FAIL (2 items)

2 Fitter bench (``make unit-fitter``)
-------------------------------------

The bench starts a pass 0 to 3 cycles after a table read or write is
requested, and fails on any cycle in which ``busy`` and ``tbl_done`` are both
high. On the unchanged sources (48 passes)::

  fitter_tb: pass
  fault_table_busy: fault detected
  fitter: 1 passed, 0 failed

On the copy without the line, the script returned 1 (the bench's own line
giving the cycles of its first pass left out)::

  fitter_tb: fail
  pass running in the cycle of a table access's tbl_done
  pass running in the cycle of a table access's tbl_done
  FAIL fitter_tb errors=2 passes=48 coefficients=2016
  fault_table_busy: fault not seeded
  fitter: 0 passed, 2 failed

The two misses are the read and the write with the start one cycle after
the request.

The new case holds the gaze until ``busy`` rises, since a start that waits
for a table access takes the gaze when the pass begins (specification,
section 9.3); the bench's other passes change it in the cycle after the
start.
