# ===========================================================================
# settle_single.plan : spare gates of the settle change
# ===========================================================================

# gate  name      spare     pins (signal: role+ or role-, new:role, or a new net)   near
#
# A role names the nets that carry one function in release 2.1 (eco/settle_single.py).
# new:role drives the role's root net with the changed function, and the role itself then
# means the root's old driver. Grades 1 to 3 are nested (a grade-1 joiner meets all three
# conditions), so raising a grade is a choice between two adjacent conditions.

# Single reference: exactly one of the four reference bits, r0 to r3. Their drivers
# stand 110 um from the nearest cluster, and those of r0 and r3 are too weak for that
# wire, so r0 is read inverted and r3 is formed again from its two registers.
# single = r3 ? none of r0 to r2 : exactly one of r0 to r2.
gate  any01     spare_c48_nand2_1_0  A=reference_0-  B=reference_1-     Y=any01     near=reference_0
gate  one01     spare_c48_xor2_1_0   A=reference_0-  B=reference_1-     X=one01     near=reference_0
gate  none012   spare_c48_nor2_1_0   A=any01  B=reference_2+            Y=none012   near=reference_0
gate  not_r2    spare_c48_or2_1_0    A=reference_2-  B=any01            X=not_r2    near=reference_0
gate  not_one   spare_c48_nand2_1_1  A=reference_2-  B=one01            Y=not_one   near=reference_0
gate  one012    spare_c48_nand2_1_2  A=not_r2  B=not_one                Y=one012    near=reference_0
gate  first3_n  spare_c48_inv_2_0    A=first_3+                         Y=first3_n  near=reference_0
gate  r3        spare_c48_nor2_1_1   A=first3_n  B=pending_3+           Y=r3        near=reference_0
gate  single    spare_c48_mux2_1_0   A0=one012  A1=none012  S=r3        X=single    near=reference_0

# Both polarities leave on strong drivers for the grade logic 280 um east
gate  raise     spare_c48_buf_4_0    A=single  X=raise                              near=reference_0
gate  keep      spare_c48_inv_4_0    A=single  Y=keep                               near=reference_0

# The grades are nested, so grade 1 raised is grade2 & (grade1 | single) and grade 2
# raised is grade3 & (grade2 | single). Each branch takes the polarities that its
# comparators give and one cluster beside them. A family is cut at the stage of its
# chain (root 0) whose driver is strongest, so that the long wires to the cluster and
# back are driven by cells of drive 2 or more.
cut   grade2_0   2
cut   grade1_1   1
cut   grade2_1   2
cut   grade1_3   1   local=40
cut   grade2_3   2   local=40

# Branch 0, cluster c11
gate  b0_either   spare_c11_nor2_1_0   A=grade1_0+  B=raise                    Y=b0_either      near=grade1_0
gate  b0_half     spare_c11_nor2_1_1   A=grade2_0-  B=b0_either                Y=new:grade1_0+  near=grade1_0
gate  b0_hold     spare_c11_nand2_1_0  A=grade2_0-  B=keep                     Y=b0_hold        near=grade2_0
gate  b0_not_3_8  spare_c11_nand2_1_1  A=grade3_0+  B=b0_hold                  Y=b0_not_3_8     near=grade2_0
gate  b0_3_8      spare_c11_inv_2_0    A=b0_not_3_8                            Y=new:grade2_0+  near=grade2_0

# Branch 1, cluster c36
gate  b1_either   spare_c36_nor2_1_0   A=grade1_1+  B=raise                    Y=b1_either      near=grade1_1
gate  b1_mid      spare_c36_nor2_1_1   A=grade2_1-  B=b1_either                Y=b1_mid         near=grade1_1
gate  b1_half     spare_c36_buf_4_0    A=b1_mid                                X=new:grade1_1+  near=grade1_1
gate  b1_hold     spare_c36_nand2_1_0  A=grade2_1-  B=keep                     Y=b1_hold        near=grade2_1
gate  b1_mid_3_8  spare_c36_nand2_1_1  A=grade3_1+  B=b1_hold                  Y=b1_mid_3_8     near=grade2_1
gate  b1_3_8      spare_c36_buf_2_0    A=b1_mid_3_8                            X=new:grade2_1-  near=grade2_1

# Branch 2, cluster c36
gate  b2_not_half spare_c36_o21ai_1_0  A1=grade1_2+  A2=raise  B1=grade2_2+    Y=b2_not_half    near=grade1_2
gate  b2_half     spare_c36_inv_4_0    A=b2_not_half                           Y=new:grade1_2+  near=grade1_2
gate  b2_not_3_8  spare_c36_o21ai_1_1  A1=grade2_2+  A2=raise  B1=grade3_2+    Y=b2_not_3_8     near=grade2_2
gate  b2_3_8      spare_c36_inv_2_0    A=b2_not_3_8                            Y=new:grade2_2+  near=grade2_2

# Branch 3, cluster c11. Grade 2 takes the inverter of drive 4, since its raised
# condition waits for the grade-3 comparator, which settles last.
gate  b3_either   spare_c11_or2_1_0    A=grade1_3+  B=raise                    X=b3_either      near=grade1_3
gate  b3_mid      spare_c11_nand2_1_2  A=grade2_3+  B=b3_either                Y=b3_mid         near=grade1_3
gate  b3_half     spare_c11_inv_2_1    A=b3_mid                                Y=new:grade1_3+  near=grade1_3
gate  b3_not_3_8  spare_c11_o21ai_1_1  A1=grade2_3+  A2=raise  B1=grade3_3+    Y=b3_not_3_8     near=grade2_3
gate  b3_3_8      spare_c11_inv_4_0    A=b3_not_3_8                            Y=new:grade2_3+  near=grade2_3
