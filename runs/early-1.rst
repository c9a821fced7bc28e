early-1: early sign-off of the placed DEF
=========================================

The early sign-off run on the placed DEF of place-4 passed the tap rule and
failed on port constraints in both modes. It took 15 minutes, most of it in
the audit of exceptions at 255,000 endpoints. ::

   FAIL  exceptions   2 of 12 exceptions match no path in any mode:
         set_false_path at constraints/func.sdc:28, set_false_path at constraints/func.sdc:29
   FAIL  constrained  input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
                      endpoints/func: 30 endpoints are unconstrained: scan_out[0], ...
   FAIL  sdc          read/shift: constraints/shift.sdc:13: port 'scan_in\[([0-9]|1[0-4])\]' not found
                      input_delay/shift: s_axis_tdata[0], ... no [[timing.port]] gives input_ns

Three faults were behind these lines.

* In the functional mode the scan ports had false paths and no delay. A port
  without a delay starts no path, so the false paths matched nothing and the
  ports counted as unconstrained.
* The shift mode gave the pixel and ring ports their functional budgets, but
  the limits give those ports budgets in the functional mode only.
* The shift mode named the core chains' ports with ``-regexp``, which
  matched nothing in sign-off's reader.

The fix treats a port that carries nothing in a mode as an asynchronous input:
a bound of one shift period by ``set_max_delay -ignore_clock_latency``, and no
hold check for inputs. The scan ports get that in the functional mode and the
pixel and ring ports in the shift mode, each with its reason. The chain ports
of the shift mode are listed by name.

.. list-table::
   :header-rows: 1

   * - Check
     - early-1 (place-4)
     - early-2 (place-6)
   * - placement (taps)
     - pass
     - pass
   * - sdc
     - 18 of 21 items
     - 21 of 21 items
   * - constrained
     - 13 of 19 items
     - 19 of 19 items
   * - exceptions
     - 2 of 3 items
     - 3 of 3 items
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

::

   PASS  exceptions   3 of 3 items passed, 1463 s
   PASS  sdc          21 of 21 items passed, 1472 s
   PASS  constrained  19 of 19 items passed, 1473 s
   figures: timed_endpoints=2.3288e+05 exceptions=16 excepted_endpoints=2702 max_delays_ns=10.714

Early-2 took 24.6 minutes, which leaves little of the 30 minutes that CI aims
at for the whole landing.

The run was made on a copy of the project with its own build folder, with a
configuration that names the placed DEF and the synthesized netlist.
