Port buffers
============

The first sign-off timing run on the routed layout passed slack, clocks and
constraints, and failed one electrical item:

::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 39 ports meet logic with no buffer or pad between:
         m_axis_tready, s_axil_araddr[10], s_axil_araddr[2], ... and 34 more

The placement step had no port buffers. We added buffer_ports for inputs and
outputs ahead of the first repair, and a buffer on scan_en by hand, because
buffer_ports leaves out ports under case analysis. repair_design then runs
with -case_ports, so that the scan_en net gets a buffer tree too. Hold repair
later turns some input buffers into delay cells, which still count as the
port's buffer.

.. table:: Sign-off timing before and after

   ============== ============ ============ ========== ==========
   run            setup (ns)   hold (ns)    electrical clocks
   ============== ============ ============ ========== ==========
   before         +0.595       +0.102       18 of 19   pass
   after          +0.988       +0.109       19 of 19   pass
   ============== ============ ============ ========== ==========

Four ports (s_axil_araddr[1:0] and s_axil_awaddr[1:0]) drive nothing inside
the block and keep no buffer.
