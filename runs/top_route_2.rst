Top, second layouts
===================

The top was built again four times on the new partition views, each from synthesis with the make flow
(``make CORR_VIEW=routed final-top``), about eight minutes a run.

.. list-table:: Flow figures on extracted wires (ps)
   :header-rows: 1

   * - Run
     - Partition
     - Change
     - Setup SS
     - Hold FF
     - Insertion SS / FF
   * - top-r2
     - corr-r2
     - new budgets only
     - +72.4
     - +11.0
     - 348.3 / 211.1
   * - top-r3 (stopped)
     - corr-r2
     - M8 and M9 mesh, bumps
     - +74.0
     - +10.5
     - 374.6 / 224.5
   * - top-r4
     - corr-r3
     - frozen outline, V6 pitch in the spine
     - +91.0
     - +9.8
     - 364.2 / 216.8
   * - top-r5
     - corr-r3
     - hold at the scan ports
     - +104.8
     - +10.4
     - 368.0 / 218.9

Every run routed with no overflow, no router violation and no antenna violation.

top-r3 took the stronger supply mesh of the first whole sign-off's record (``top_signoff_1.rst``) and was stopped once
that run's DRC showed the V6 spacing markers. top-r4 brought back the frozen outline (554.31 x 277.02 um, channels
11.61 um, spine 74.52 um) and the wider V6 pitch in the spine's via stacks.

Flat timing of top-r4 failed hold in shift mode at both corners (-5.9 ps at SS, -7.3 ps at FF), and a session of the top
alone showed the same two paths:

::

    Startpoint: scan_in[13] (input port clocked by clk_core)
    Endpoint: u_ring_writer.ld_addr[0]$_DFF_P_
       338.8  338.8   clock network delay (propagated)
       0.0    338.8 v input external delay
       ...
       -5.9   slack (VIOLATED)

The functional constraints make the scan ports false paths, and the flow's hold repair held ``scan_en`` high only for
the chains' inner hops, so the first hop from ``scan_in[12]`` and ``scan_in[13]`` was never repaired. The tree and
routing stages now also repair with those exceptions taken back and ``scan_en`` high, which is the shift mode's 0 ps
minimum input delay. top-r5 added 52 hold buffers there, and flat timing then met in every mode and corner (run flat-2).

The global-route repair still adds about 11,600 buffers in 10,500 nets that run into or over the partitions, to
sharpen their edges against crosstalk, which no limit asks for (0.8% of the area). No setting of the router was found
that leaves this out, and it is listed as open in the README.
