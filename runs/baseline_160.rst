=====================
160 MHz baseline
=====================

Before the 160 MHz grade was laid out, release 1.2's final layout (DEF
SHA-256 ``fce33eb8dce1d261``, the ECO's closing layout) was timed by sign-off
at the grade's period. The run used a scratch configuration that includes
``signoff/muon_refit_160.limits.toml`` and the grade's mode files
(``grade_160/constraints``, as committed in ``fc6e842``), as ``signoff run
--only timing -j 4``. Nothing of the
layout changed for it.

Result
======

Setup at the slow corner misses by 0.267 ns in func and in mbist alike,
with 68 of 18,825 endpoints missing and -6.182 ns in all. Every other timing
item passed: hold at the fast corner, shift mode, slews, capacitances and
the pulse widths of the macros.

.. code-block:: text

    FAIL  slack        61 of 63 items passed, 380 s
            fail setup/func/slow_1p08V_125C: -0.26655 ns (at least 0), u_lane0/u_mom_table.u_sram/A_DOUT[17] to u_lane0/u_mom_table.read_data[17]$_DFF_P_/D; 68 of 18825 endpoints miss, by 6.182 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.26655 ns (at least 0), u_lane0/u_mom_table.u_sram/A_DOUT[17] to u_lane0/u_mom_table.read_data[17]$_DFF_P_/D; 68 of 18825 endpoints miss, by 6.182 ns in all

The worst path, from sign-off's report (func, slow corner):

.. code-block:: text

         2.0460 ^ u_lane0/u_mom_table.u_sram/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
         7.4619 ^ u_lane0/u_mom_table.u_sram/A_DOUT[17] (RM_IHPSG13_1P_256x32_c2_bm_bist)
         7.8102 ^ u_lane0/rebuffer1233/X (sg13g2_buf_2)
         7.8343 ^ u_lane0/u_mom_table.read_data[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
         8.0572 ^ u_lane0/u_mom_table.read_data[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        -0.2100    clock uncertainty
         0.1443    clock reconvergence pessimism
        -0.4238    library setup time
        -0.2666    slack (VIOLATED)

The macro is clocked 2.046 ns after the edge, late-derated, and its
read-data register 1.820 ns after it, early-derated, so as timed the macro
is 0.226 ns late against the register. The read takes 5.416 ns, a repair
buffer and its wire 0.37 ns, and the register's setup 0.42 ns at the slew
of 0.35 ns that the long wire gives.

Worst 50 endpoints by class
===========================

``scripts/worst_paths.tcl`` read the run's database and parasitics with the
grade's func and mbist files and listed the 50 worst setup endpoints of
each mode at the slow corner, one path an endpoint:

=====================================  =====  =====  ============
Class                                  func   mbist  Worst (ns)
=====================================  =====  =====  ============
SRAM read into a read-data register    40     40     -0.267
Lane stage (fit and momentum units)    10     10     -0.077
Port                                   0      0
Crossing                               0      0      +0.181
BIST                                   0      0
Register unit                          0      0
=====================================  =====  =====  ============

.. code-block:: text

    -0.077 lane_stage     u_lane0/u_fit.phi_high_6[79]$_DFF_P_/Q      u_lane0/u_fit.vertex_phi_7[14]$_DFF_P_/D
    -0.055 lane_stage     u_lane0/u_fit.curvature_7[6]$_DFF_P_/Q      u_lane0/u_momentum.gain_low_8[16]$_DFF_P_/D
    -0.035 lane_stage     u_lane0/u_fit.lever_7[11]$_DFF_P_/Q         u_lane0/u_momentum.predicted_bend_8[27]$_DFF_P_/D
    +0.181 crossing       u_ahb_registers/u_ahb_slave.request_addr[0]$_DFF_P_/Q  u_ahb_registers/u_core_registers.response_data[4]$_DFF_P_/D

The worst crossing lies outside the worst 50 and is given for its bound,
which is now 6.237 ns.

What it decided
===============

The 0.27 ns comes from the SRAM reads, which no logic repair can shorten,
and from ten lane stage paths that miss by 0.08 ns or less. The grade
therefore takes it from the clock schedule and from synthesis at the
period, not from the RTL:

- Each macro is clocked 0.2 to 0.3 ns ahead of its read-data registers, on
  a net of its own for both clock pins (design plan, "Macro clocks").
- The grade is synthesized and repaired at 6.237 ns, which the lane stage
  paths need.
- No timing patch of the RTL was made.

Not run: this was a timing run only, on the ECO's layout at the grade's
period. The layout was not changed, and no other check was run on it.
