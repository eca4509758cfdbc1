.. -----------------------------------------------------------------
.. 009-signoff-slack.rst : sign-off slack and electrical, and fixes
.. -----------------------------------------------------------------

=============================================
009 Sign-off slack and electrical, and fixes
=============================================

1. Cause and change
===================

``signoff run signoff/scppm_dec.toml --only slack,electrical`` on the
routed design of run 008 took 20 minutes and failed three items,
which were then listed in ``signoff/pending``. The flow was then changed
in three places.

* Port buffers. Repairs had taken the buffer off ``scan_in[10]``,
  whose chain head stands near its pin. ``flow/place_repair.tcl`` now
  gives every port other than a clock a buffer of its own at its pin
  where a gate meets it directly, and sets
  ``set_opt_config -keep_port_buffers 1`` for the repairs after it;
  17 ports got one.
* Shift-mode hold. The tester pulses both clocks together in shift
  mode, so the crossings are timed between the fabric tree (0.6 ns)
  and the core tree (2.1 ns). ``flow/post_cts.tcl`` now reads the
  functional constraints into a mode of their own, then the shift
  constraints with two scenes, and repairs hold with both modes loaded.
* Routed setup. Sign-off times the slow corner with wires about 11%
  slower than the flow's extraction rules, so the repair on extracted
  wires aims at 0.25 ns (``ROUTE_SETUP_MARGIN``).

2. Figures
==========

The items that failed on the design of run 008 are given in the table
below.

.. table:: Sign-off slack and electrical, run 008's design

   ============================== ============ ======================================
   Item                           Figure       Worst path or object
   ============================== ============ ======================================
   setup/func/slow_1p08V_125C     -0.193 ns    ``bwd_lane_q[99]`` to ``bwd_lane_q[104]``,
                                               engine 0; 16 endpoints, TNS -1.151 ns
   setup/capture/slow_1p08V_125C  -0.193 ns    the same path
   hold/shift/slow_1p08V_125C     -1.489 ns    ``u_config_sender/req`` to
                                               ``u_req_sync/first_stage``; 17 endpoints
   hold/shift/typ_1p20V_25C       -0.999 ns    the same path
   hold/shift/fast_1p32V_m40C     -0.726 ns    the same path
   electrical port_buffers        1 port       ``scan_in[10]``
   ============================== ============ ======================================

The flow's own timing of the same layout read +0.008 ns at the slow
corner. The shift-mode hold repair was tried first on the database
after the tree, outside the flow: 73 buffers took shift hold from
-1.502 to +0.301 ns (slow) and from -0.849 to +0.087 ns (fast), while
the functional setup slack stayed at +0.485 ns. In the flow the step
gave the lines below.

.. code-block:: text

   post_cts: repaired      setup wns    0.485  tns      0.000  hold wns    0.099  tns      0.000
   post_cts: shift mode    hold wns   -1.502 (slow)   -0.849 (fast)
   post_cts: shift mode    hold wns    0.301 (slow)    0.100 (fast) after repair

The first run with the port buffers and the routed margin, before the
shift step, routed with 0 router markers, and the repair on extracted
wires took setup from -0.389 to -0.193 ns in two rounds (TNS -1.269 ns)
and stopped short of its aim. The flow's route check read -0.194 ns,
listed in pending, and the equivalence check proved the netlist. That run took 23
minutes from an empty build folder.

3. What failed or went unchecked
================================

The lane loop of the inner engines (``bwd_lane_q``) stays the worst
setup path in every layout, between -0.5 and +0.01 ns as placement
moves; it needs the RTL change under way. The repairs after the tree,
at global routing and after routing read only the functional mode, so
a later setup repair could take out shift-mode hold buffers; the
whole sign-off run shows whether any did.
