# ----------------------------------------------------------------------
# patch.txt
# Revision 2 and the result link's read rule as spare gates on the base
# layout's nets
# ----------------------------------------------------------------------
#
# Each gate line names a spare cell type, the net that its output drives
# and the net on each input. A sink line moves a register input from its
# old net onto a new one. Nets named eco_* are new, "tie" leaves an input
# on the spare group's own tie net (logic 0), and @INSTANCE/PIN is the net
# on that pin, which names a signal by a gate that reads it, so that the
# spare joins the copy that repair buffering left nearest. Existing nets carry
# their names in the base layout, which the equivalence proof of the ECO's
# netlist and the cone comparison check against revision 2.
#
# Nets with wire on met4 gain no pin, so that their wiring and the met4
# and via3 masks stay as they are. Where a signal can be had from more
# than one net, an either/or block lists the ways, and the mapping takes
# the first whose nets all stay below met4 in the base at hand.

# ----------------------------------------------------------------------
# Class bit
# ----------------------------------------------------------------------

# u_ensemble._1214_ is the threshold compare (total >= threshold) on the
# D pin of the class bit's register. Revision 2 takes it only when the
# word is paired: new D = old D AND total_paired, which a mux with its
# A0 on the tie makes in one cell.

gate class_and  mux2  X=eco_class_paired  S=u_ensemble.total_paired  A1=u_ensemble._1214_  A0=tie
sink u_ensemble.result_word[29]$_DFF_P_/D  u_ensemble._1214_  eco_class_paired

# ----------------------------------------------------------------------
# Identity code
# ----------------------------------------------------------------------

# The D pins of readback_data[0] and [1] take, from the a221o gates
# _0745_ and _0750_, table read data on a table load, the old value on a
# hold, and the register read data on a register read. Revision 2 changes
# only the register read data of index 6 (0xDFC1 becomes 0xDFC2), so
# with X = (register read load) AND (index == 6):
#   new D0 = old D0 AND NOT X     (identity bit 0 was 1, is 0)
#   new D1 = old D1 OR X          (identity bit 1 was 0, is 1)
#
# Nets used, as the base netlist builds them:
#   u_ingress._0262_  and4b of normal_head[3:0] == 0110, index 6, which
#                     is also pin B1 of _0741_, the a21oi of bit 0
#   u_ingress._0261_  and3 of normal_head[3:0] == 0101, index 5
#   u_ingress._0263_  _0741_'s output, NOT((index 5 AND status[0]) OR index 6)
#   u_ingress._0265_  or3, NOT (register read load), taken at pin B1 of
#                     _0744_, the a41oi that gates bit 0 of the register
#                     read data, beside the readback registers
# X = index 6 AND NOT _0265_ = NOR(NOT index 6, _0265_). Index 5 and
# index 6 never hold together, so where the select itself runs on met4
# it is rebuilt as
#   NOR(_0263_, _0261_) = ((index 5 AND status[0]) OR index 6) AND NOT index 5
#                       = index 6

either
  gate index6_n   inv   Y=eco_index6_n      A=@u_ingress._0741_/B1
or
  gate index6     nor2  Y=eco_index6        A=u_ingress._0263_  B=u_ingress._0261_
  gate index6_n   inv   Y=eco_index6_n      A=eco_index6
end

gate identity   nor2  Y=eco_identity_read A=eco_index6_n  B=@u_ingress._0744_/B1

# Bit 0: a mux passes the old D, or the tie's 0 while X is high
gate bit0       mux2  X=eco_readback0     S=eco_identity_read  A0=u_ingress._0267_  A1=tie
sink u_ingress.readback_data[0]$_DFFE_PN0P_/D  u_ingress._0267_  eco_readback0

# Bit 1: an OR of the old D and X, as NOR and inverter
gate bit1_n     nor2  Y=eco_readback1_n   A=u_ingress._0272_  B=eco_identity_read
gate bit1       inv   Y=eco_readback1     A=eco_readback1_n
sink u_ingress.readback_data[1]$_DFFE_PN0P_/D  u_ingress._0272_  eco_readback1

# ----------------------------------------------------------------------
# Result link read rule
# ----------------------------------------------------------------------

# u_egress._0570_ is the maj3 of read_pending, spare_valid and
# result_valid that holds back the FIFO read while two of them are set.
# The read rule of rtl/dfc_egress.sv counts result_valid only while the
# link does not take it at the edge, result_valid AND NOT result_ready,
# which a mux makes in one cell with its A1 on the tie. Both signals are
# taken where the base's nor2b _0839_ reads them, and result_valid is
# net177 in the base, the register's output net.

gate read_count mux2  X=eco_read_count    S=@u_egress._0839_/A  A0=@u_egress._0570_/C  A1=tie
sink u_egress._0570_/C  net177  eco_read_count
