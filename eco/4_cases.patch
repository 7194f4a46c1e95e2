diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,9 +18,9 @@
 
 The following table lists the cases.
 
-============ ======================================================================================================================================
+============ =========================================================================================================================================================================================================
 Case         Content
-============ ======================================================================================================================================
+============ =========================================================================================================================================================================================================
 workload     sustained draws of meshes, scattered triangles, sprites, lines and points
 backpressure random mixed primitives up to 128 bands, random commits
 small_draws  draws of 2 triangles in band 5 and draws of 64 triangles
@@ -39,7 +39,8 @@
 wide_caps    widest points and shallow lines whose vertical edges cross whole bands, six in a row about a band of each tile
 multi_step   triangles 17 to 113 bands tall from several first bands, two to eight steps an entry in every tile
 untouched    128-band diagonal triangles cut by a scissor, so that steps of every slot of every tile touch no column, each followed by a close
-============ ======================================================================================================================================
+min_width    points and lines of width 0, 0.5, 0.9375, 1 and 1.5 pixels beside tile column and band boundaries, where the minimum width of one pixel moves the first or last column or band, and triangles beside them
+============ =========================================================================================================================================================================================================
 
 2. Figures
 ==========
@@ -72,6 +73,7 @@
 wide_caps    96         0       928     9.567      2.392       2.392       10    22336
 multi_step   52         0       3188    60.151     15.283      15.283      113   57778
 untouched    8          0       392     24.500     6.250       6.250       128   7887
+min_width    20         0       25      0.625      0.375       0.375       2     3286
 ============ ========== ======= ======= ========== =========== =========== ===== ======
 
 3. Scan faults
diff -ruN a/tests/cases/min_width.exp b/tests/cases/min_width.exp
--- a/tests/cases/min_width.exp
+++ b/tests/cases/min_width.exp
@@ -0,0 +1,27 @@
+S
+8200040400000005
+82040c0800004005
+9402080c00008005
+9502080c00008005
+9e060c100000c005
+8608141400010005
+860c1c1800014005
+980a181c00018005
+990a181c00018005
+9e0e1c200001c005
+8a10242400020005
+8a142c2800024005
+9c12282c00028005
+9d12282c00028005
+9e162c300002c005
+8e18343400030005
+8e1c3c3800034005
+a01a383c00038005
+a11a383c00038005
+9e1e3c400003c005
+9220444400040005
+92244c4800044005
+a422484c00048005
+a522484c00048005
+9e264c500004c005
+C 00000014 00000000 00000019
diff -ruN a/tests/cases/min_width.stim b/tests/cases/min_width.stim
--- a/tests/cases/min_width.stim
+++ b/tests/cases/min_width.stim
@@ -0,0 +1,50 @@
+W 01c 00000000
+W 008 00000000
+P 000000000000000000000000000000000000000000000000000000140007ec06
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000000000000000000000000000000170017ec110017ec09
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 000000000000000000000000000001fffffffc00000000a7ec1700a7ec09000d
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000003ffecf3d1fffffffcf6401800f1001e40f100180010
+P 0000000000000000000000000000000000000000000000000000000000000003
+W 01c 00000008
+W 008 00000000
+P 000000000000000000000000000000000000000000000000000000340027ec16
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000000000000000000000000000000370037ec310037ec19
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 000000000000000000000000000001fffffffc00000000c7ec3700c7ec29001d
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000003ffecf3d1fffffffcf6403800f1003e40f100380020
+P 0000000000000000000000000000000000000000000000000000000000000003
+W 01c 0000000f
+W 008 00000000
+P 0000000000000000000000000000000000000000000000000000005400481c26
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 00000000000000000000000000000000000000000000005700581c5100581c29
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 000000000000000000000000000001fffffffc00000000e81c5700e81c49002d
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000003ffecf3d1fffffffcf6405800f1005e40f100580030
+P 0000000000000000000000000000000000000000000000000000000000000003
+W 01c 00000010
+W 008 00000000
+P 0000000000000000000000000000000000000000000000000000007400681c36
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 00000000000000000000000000000000000000000000007700781c7100781c39
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 000000000000000000000000000001fffffffc00000001081c7701081c69003d
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000003ffecf3d1fffffffcf6407800f1007e40f100780040
+P 0000000000000000000000000000000000000000000000000000000000000003
+W 01c 00000018
+W 008 00000000
+P 0000000000000000000000000000000000000000000000000000009400882c46
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 00000000000000000000000000000000000000000000009700982c9100982c49
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 000000000000000000000000000001fffffffc00000001282c9701282c89004d
+P 0000000000000000000000000000000000000000000000000000000000000003
+P 0000000000000000000003ffecf3d1fffffffcf6409800f1009e40f100980050
+P 0000000000000000000000000000000000000000000000000000000000000003
