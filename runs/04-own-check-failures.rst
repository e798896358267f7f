Run 04: the project's own checks on bad inputs
==============================================

Each check that the project writes must fail on a bad input. Each one was given such an input once.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - scripts/check_floorplan.tcl
     - the placed bank with u_latent1 moved 12 um west, so that its channel narrowed
     - ``fail`` on a 2.06 um channel, exit 1
   * - scripts/check_slvt.tcl
     - the run 03 bank held to a limit of 20%
     - ``fail: SLVT 9791 of 32836 cells, 29.8%, above 20.0%``, exit 1
   * - scripts/check_slvt.tcl
     - a database that does not exist
     - ``[ERROR ORD-0007] /nonexistent.odb does not exist``, exit 1
   * - place stage checks (flow/scripts/place.tcl)
     - a stand-in bank whose repair buffers were left off VDD and VSS
     - the supply check stopped the stage, exit 1
   * - place stage checks (flow/scripts/place.tcl)
     - the bank's SDC without the command outputs' delays and with a delay on a port named no_such_port
     - ``PLACE CHECKS FAILED`` with ``port 'no_such_port' not found`` and ``There are 2 unconstrained endpoints``, exit 1
   * - model/model_check.sv
     - a bound of 1e-4, a reversed rotary half-word order, and T[16] raised by 300, each in a scratch copy
     - MODEL FAIL and exit 1 in all three

The macro checks of the place stage (rotated, unfixed, overlapping or outside the die) have only been seen to pass so far.
