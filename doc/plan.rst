Baotou-ISP plan
===============

Baotou-ISP rebuilds every pixel of a polarization-color sensor in two coupled passes and sends S0, S1 and S2 of each color for each pixel. It is one level, ``baotou``, in IHP SG13G2, with twelve single-port SRAMs, a PLL black box and a full pad ring. The core runs on CLK at 120 MHz and processes one pixel in a slot of six CLK cycles, which gives 20 Mpix/s.

This page is the specification. The pads, the registers and the formats at the ports are in the interface page.

Mosaic
------

Pixel (y, x) is in row y and column x, counted from 0 at the top left of the frame. The sensor repeats a super-pixel of 4 x 4 pixels made of four quads of 2 x 2 pixels. The quad of a pixel is given by qy = (y div 2) mod 2 and qx = (x div 2) mod 2:

== == =====
qy qx color
== == =====
0  0  R
0  1  G
1  0  G
1  1  B
== == =====

The quad position of a pixel is p = 2 (y mod 2) + (x mod 2). Each position carries one polarizer angle, which ANGLE_ORDER gives. A plane is a pair (color, position), so there are twelve planes. The regressions work on planes by position, and the angles are used only by the Stokes stage, so an angle order that is not a permutation still gives defined results.

Processing
----------

Every value below is an integer. ``floor`` rounds toward minus infinity, and a division by a power of two is an arithmetic shift. A box is clipped at the frame edges: samples outside rows 0 to H-1 or columns 0 to W-1 do not exist, and n counts only the samples inside. The reference model (``model/baotou_model.py``) implements this section bit for bit, and ``model/make_case.py`` writes test cases from it.

Guide
~~~~~

The guide I(y, x) is the mean of the raw samples in rows y-2 to y+1 and columns x-2 to x+1, clipped. With m samples in the box (4, 6, 8, 9, 12 or 16) and their sum s,

    I = min(1023, floor(s * RG[m] / 2^16)), with RG[m] = ceil(2^16 / m).

Inside the frame the box holds each of the 16 sample types once. RG is rounded up so that a flat frame keeps its value: with RG[12] = 5461, rounded to nearest, a flat frame of value v gives v - 1 in the boxes of 12 samples.

Color pass
~~~~~~~~~~

For each pixel (y, x) and each color c, the color pass regresses the raw samples of color c on the guide over the box of rows y-3 to y+3 and columns x-3 to x+3, clipped. Over the n samples of color c in the box, with guide value g and raw value r at each,

    Sx = sum g,  Sq = sum floor(g^2 / 4),  Sy = sum r,  Sp = sum floor(g r / 4).

The column sums in u_csum store Sq and Sp, which is why their terms are truncated. The regression takes

    Sxx = 4 Sq + floor(n / 2),  Sxy = 4 Sp,  x0 = I(y, x),  eps = max(EPS_COLOR, 1),

and gives the 10-bit color value C_c(y, x) = REG(n, Sx, Sxx, Sy, Sxy, x0, eps). The floor(n / 2) term puts back the mean loss of the truncation, since an odd g loses 1 of g^2 and an even g loses nothing. The angle pass and the color store use the 8-bit value C8_c(y, x) = floor(C_c(y, x) / 4).

A box of 7 x 7 inside a frame of at least 8 x 16 pixels always holds samples of all three colors, so n is never 0 in the color pass.

Angle pass
~~~~~~~~~~

For each pixel (y, x) and each plane (c, p), the angle pass regresses the raw samples of the plane on their own color's 8-bit color value over the box of rows y-2 to y+2 and columns x-4 to x+4, clipped. Over the n samples of the plane, with guide g = C8_c and raw value r at each,

    Sx = sum g,  Sxx = sum g^2,  Sy = sum r,  Sxy = sum g r,  x0 = C8_c(y, x),  eps = max(EPS_ANGLE, 1).

The plane value is P_cp(y, x) = REG(n, Sx, Sxx, Sy, Sxy, x0, eps) when n > 0. A plane with no sample in the box (n = 0) takes P_cp(y, x) = 4 C8_c(y, x). This happens only in the first and last rows, because 9 columns always hold every column phase. In row 0 the B planes at positions 2 and 3 are empty. In row H-1 two planes are empty, which ones depending on H mod 4: R at positions 0 and 1 for H mod 4 = 0, R at 2 and 3 for 1, B at 0 and 1 for 2, and B at 2 and 3 for 3. Note that 4 C8 is up to 3 below C, so in these rows S1 or S2 of a flat frame can read -1.

Regression
~~~~~~~~~~

REG(n, Sx, Sxx, Sy, Sxy, x0, eps), for n from 1 to 63, is computed exactly as follows.

1. D0 = n Sxx - Sx^2, set to 0 if negative. D = D0 + eps n^2, so D is at least 1.
2. N = n Sxy - Sx Sy, signed.
3. L = floor(log2 D), the position of the leading one of D.
4. d = floor(D 2^16 / 2^L), which lies from 2^16 to 2^17 - 1.
5. i = floor(d / 2^8) - 256, from 0 to 255, and t0 = T[i] with T[i] = round(2^25 / (513 + 2 i)).
6. e = d t0, and f = 2^33 - e.
7. r = floor(t0 floor(f / 2^16) / 2^16). This is one Newton step. r is never above 2^16 / (D / 2^L) and at most 2.2 units below it, over every d.
8. a = floor(N r / 2^(L + 4)), clamped to -2^17 to 2^17 - 1. a is the slope in units of 2^-12.
9. u = n x0 - Sx, and v = floor(a u / 2^12).
10. w = Sy + v.
11. The estimate is floor(w RN[n] / 2^16), clamped to 0 to 1023, with RN[n] = ceil(2^16 / n).

The table T has 256 entries of 16 bits and RN has 63 entries of 17 bits. T is rounded to the nearest integer, with halves rounded up. RN is rounded up, as RG is, so that a flat frame keeps its value: floor(w RN[n] / 2^16) equals w / n whenever w is a multiple of n up to 1023 n, and it is never below floor(w / n).

============ ================== ==================================================
Quantity     Color pass         Angle pass
============ ================== ==================================================
n            at most 25         at most 9
Sx, Sy       at most 25 575     Sx at most 2 295, Sy at most 9 207
Sxx, Sxy     below 2^25         below 2^22
D            below 2^31         below 2^27
N magnitude  below 2^28         below 2^23
============ ================== ==================================================

Stokes
~~~~~~

For each color c, let P_p be the plane value of (c, p) at the pixel and o_p the angle code of position p. Then

    S0 = floor((P_0 + P_1 + P_2 + P_3) / 16),
    S1 = sat(floor(sum over p of s1(o_p) P_p / 8)),
    S2 = sat(floor(sum over p of s2(o_p) P_p / 8)),

with s1 = +1 for code 0 (0 degrees), -1 for code 2 (90 degrees) and 0 otherwise, s2 = +1 for code 1 (45 degrees), -1 for code 3 (135 degrees) and 0 otherwise, and sat clamping to -128 to 127. S0 lies from 0 to 255.

Settings
~~~~~~~~

ANGLE_ORDER, EPS_COLOR and EPS_ANGLE are taken at the first pixel of a frame and hold for the whole frame, output rows included. A write during a frame takes effect from the next frame. Changing a setting in the middle of the running sums would subtract samples under other rules than they were added with.
