.. ============================================================================
.. top_12_rtl_comparison.rst : causes of the RTL comparison's open points
.. ============================================================================

RTL comparison of run top_12: causes of the open points
=======================================================

The sign-off command's RTL comparison ran alone on the routed base of run
top_12 (``--only rtl -D variant=base``, RTL 61e8461, synthesis as in run
top_11 with ``-nofsm`` and the kept reset followers)::

  fail registers: 633 of 11723 registers' next states differ from the RTL
  fail macros: 58 of 885 macro inputs differ from the RTL
  note: 175 registers of the RTL have no partner
  note: 68 registers of the final netlist have no partner

Its list of 934 open points was read group by group against the RTL, and
each cause was reproduced by running the flow's synthesis sequence on the
module concerned in a scratch session, with generic cells. No point is a
functional difference. Every one comes from a register that synthesis
merged, renamed or copied, so that the comparison, which pairs registers by
name and compares their next states combinationally, can no longer pair it
or sees a next state that reads a merged or copied bit.

Groups
------

The following table gives the groups, with the number of open points and
the proposed fix. None of the fixes is in the RTL or the flow yet.

=====  ======  ============================================  ==========================================
Group  Points  Cause                                         Proposed fix
=====  ======  ============================================  ==========================================
A      116     ``u_frame_ctrl.lane_cfg_*``: the copies for   keep the register block, and write
               lanes 0 and 1 (and 2 and 3) have equal next   ``lane_cfg_valid`` one lane per block,
               states and ``opt_merge`` merges them;         since keep does not stop ``wreduce``
               ``wreduce`` folds ``lane_cfg_valid[3]`` into
               bit 2 as a sign extension. The lanes' cfg
               inputs then differ by name.
B      49      ``u_fetch0.stride_words`` merged into         keep the register block
               ``u_fetch1``'s (both load ``cfg_stride``)
C      156     ``u_fetch*.slot_release`` is inferred as a    declare it as a packed array
               memory and widened eightfold by
               ``memory_share``, so netlist word and bit
               no longer match the RTL's
D      68      fetch limit queue: ``memory_dff`` folds the   synthesis with ``-nordff``
               head register into the read port and the
               mapper makes an unnamed copy of it, equal to
               ``lim_head`` only sequentially
E      52      AXI master queue heads, same mechanism        synthesis with ``-nordff``
F      124     broadcasters' area reads (``fill_data``,      synthesis with ``-nordff``
               ``rd_*``), same mechanism
G      12      ``rd_area_addr`` bits 3 and 7 always equal    keep the register block
               bits 6 and 4 (values 0, 72 and 144) and are
               merged
H      357     fitter and map units: sign-extension copies   keep the register blocks of the map
               (``bor_*``, ``op_*``), ``new_u[17]`` equal    unit's operand, tag and result stages and
               to bit 16, ``new_color`` equal to             of the fitter's operands
               ``new_tag[1:0]``, equal low bits of ``d2``,
               ``sx`` and ``sy``; every register reading a
               merged bit then differs
=====  ======  ============================================  ==========================================

With all the fixes in a scratch copy, the scratch synthesis of the top kept
every register of the list under its RTL name, and none of the listed
registers stayed unproved in its own combinational comparison. The fixes
add about 119 registers (11,648 to 11,767 in the generic synthesis), most
of them the lanes' separate configuration copies of group A.

Not done: the fixes change the RTL after its freeze and the synthesis
settings, so they wait for the next synthesis of the top; their timing and
area in the flow were not measured, and the sign-off comparison was not run
on them. The scratch comparison pairs names in its own way and leaves about
1,500 other points unproved both before and after the fixes; those are not
in the sign-off command's list and were not read further.
