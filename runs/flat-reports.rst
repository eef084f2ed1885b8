flat-reports
============

Full path reports of the flat design, the top of top-final-4 with the four
lanes of lane-final-4, written by ``make flat-reports`` (part of
``make handoff``) into build/handoff/timing. The sessions read the netlists
and parasitics of the last sign-off run of each level, as ``make
flat-sessions`` does, and the project's SDC of each mode. Setup is reported
at slow and hold at fast, with the three worst paths of each path group
across the design, into the lanes and out of the lanes. The four sessions,
two at a time on one thread each, took about 2 minutes, and the whole
``make handoff`` 3 minutes.

::

   func_slow_setup        worst slack -0.884 ns, total negative -1.843 ns
     worst of the design  head_data[89]_reg -> u_smp_in.u_head_gate.u_cell     -0.884  slack (VIOLATED)
                          head_data[89]_reg -> u_smp_in.u_spill_gate.u_cell    -0.812  slack (VIOLATED)
     into the lanes       kw_data[0]_reg -> u_lane3/kw_data_in[0]_reg           1.602  slack (MET)
     out of the lanes     u_lane2/drn_data[63]_reg -> scan_out[2]               1.409  slack (MET)
   func_fast_hold         worst slack -0.011 ns, total negative -0.012 ns
     worst of the design  smp_data[10] -> u_smp_in.spill_data[10]_reg         -0.011  slack (VIOLATED)
     into the lanes       cfg_kscale[12]_reg -> u_lane1/kscale_in[12]_reg       0.224  slack (MET)
     out of the lanes     u_lane3/drn_valid_reg -> south_valid_reg              0.068  slack (MET)
   scan_shift_slow_setup  worst slack 15.997 ns, total negative 0.000 ns
     worst of the design  smp_valid -> u_smp_in.u_head_gate.u_cell             15.997  slack (MET)
     into the lanes       scan_lockup_u_lane0_0 -> u_lane0/in_data[7]_reg      17.084  slack (MET)
   scan_shift_fast_hold   worst slack -0.011 ns, total negative -0.012 ns
     worst of the design  smp_data[10] -> u_smp_in.spill_data[10]_reg         -0.011  slack (VIOLATED)

The setup misses are those of grd_top-signoff-3 and flat-2, at the three
clock gate enables of the skid buffer. The hold miss is that of flat-2, at
the skid buffer's spill register behind smp_data[10], and it shows in both
modes.

The new comparison of ``make checks`` holds each lane's boundary in the flat
design to the lane alone at its port budgets, and on these layouts it
fails in two ways. Out of the lanes at slow, the worst paths in func are the
lanes' scan outputs, from the last register of each lane's chain to the
top's scan_out port. The lane's SDC leaves half the period outside its
scan_out pin, and the top's SDC leaves half the period outside the block's
scan_out port, so the top's own wire between the two has no budget. Those
paths read 1.409 to 1.680 ns flat against 2.966 ns for the lane alone, and
the lanes' data outputs read 2.462 to 3.797 ns against 1.717 ns. Out of the
lanes at fast, the data paths themselves fall short in three lanes:

==========  ======================  ===============================================
Lane        Hold out (ns)           Path
==========  ======================  ===============================================
alone       0.127                   drn_data[51]_reg to the drn_data[51] port
u_lane0     0.114                   drn_data[67]_reg to north_data[67]_reg
u_lane1     0.199                   drn_data[22]_reg to north_data[22]_reg
u_lane2     0.087                   drn_req_reg to drn_req[2]_reg
u_lane3     0.068                   drn_valid_reg to south_valid_reg
==========  ======================  ===============================================

The split of the outputs into data and scan paths above came from a
separate sta session on the same inputs, which is not part of the flow.
Nothing in the layouts was changed by this run, and the check itself was
not run through ``make checks``, whose flat sessions run six at a time.
