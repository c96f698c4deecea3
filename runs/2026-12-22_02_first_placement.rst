First placement of both levels
==============================

The first placement of the real engine and top, from RTL with the estimator still being
finished, decided three changes to the flow and one to the RTL.

Engine. Placed setup slack was -0.222 ns, on a path from a burst store's read register
through the trellis read multiplexer into the traceback's soft-value product. It was within
5% of the period, and the engine RTL that followed moved the canceller's regeneration into
two registered adds (its longest path had been about 8 ns by synthesis's estimate).

Top. Placed setup slack was -0.594 ns, from scan_in through four buffers across the die
into the engines' scan inputs::

    3.571    3.571 ^ input external delay
    0.108    3.679 ^ scan_in[1] (in)
    0.958    4.637 ^ rebuffer5136/X (sg13g2_buf_1)
    1.267    5.904 ^ max_length5848/X (sg13g2_buf_1)
    ...
    7.131 ^ u_engine_0/scan_in[2] (vamos_engine)
   -0.594   slack (VIOLATED)

The kit's scan-data setup ignores scan_en, so these paths are timed in functional mode. The
tester holds scan_in still outside shift, so the functional constraints now count the scan
ports from the pin (shift mode keeps the tester's 16 ns). The next worst path, -0.224 ns from
the scheduler's state into accept_allowed, came from a weak driver on a long wire and was
gone at the next placement.

Sign-off's early run could not read the engine's placed DEF: the grid used the kit's
technology LEF, whose TopVia1 generate rule the open flow platform's LEF (the one sign-off
reads) names differently. The flow now reads the platform's technology and cell LEFs.

The top's floorplan then failed to place 58 ingress pins in the band less two halos (57
slots at two tracks each). The ingress pins now take the whole band less 5 um at each engine
corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS before
     - Setup WNS after
   * - vamos_engine
     - -0.222 ns
     - +0.018 ns
   * - vamos_canceller
     - -0.594 ns
     - +0.962 ns

The "after" figures are from the placement recorded in *Trial netlist, both levels placed*.
