# ----------------------------------------------------------------------
# interface.patch
# Revision 2 in the interface specification
# ----------------------------------------------------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -155,8 +155,12 @@
 19:0     score        Sum of the engines' leaf scores, signed
 =======  ===========  =====================================================
 
-The class is particle when the score is at least the ``threshold``
-register, compared as 20-bit signed numbers. The sum of up to ten 16-bit
+The class of a paired word is particle when the score is at least the
+``threshold`` register, compared as 20-bit signed numbers. An unpaired
+word reads class 0 (pit) whatever its score, because an event that the
+oblique beam did not see gives the features no oblique intensities, and
+under dual incidence such an event most likely comes from a pit. The score
+field carries the engines' sum in both cases. The sum of up to ten 16-bit
 scores cannot overflow 20 bits.
 
 A readback word has bit 31 high.
@@ -191,7 +195,7 @@
 6      ``identity``       20     see text      Read only
 =====  =================  =====  ============  ==================================
 
-``identity`` reads ``ENGINES`` in bits 19:16 and 0xDFC1 in bits 15:0.
+``identity`` reads ``ENGINES`` in bits 19:16 and 0xDFC2 in bits 15:0.
 The code in bits 15:0 gives the revision of the block's function, which
 decides the class of a classification word. The table lists both codes.
 
