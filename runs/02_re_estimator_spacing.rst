=========================================
Model study: re-estimator product spacing
=========================================

The first re-estimator formed products of adjacent frequency bins, as
planned. On 450 synthetic tile pairs the reference model returned estimates
that followed the true shift with a slope of 0.72 to 0.86, and the error
after the second pass was two to six times that of the parabola fit alone.

========================= ================ =================
Shifts (noise 0)          Fit RMS (px)     Pass 2 RMS (px)
========================= ================ =================
integer, -2 to 2          0.042            0.238
under 1 pixel             0.049            0.070
under 4 pixels            0.099            0.656
========================= ================ =================

The cause is the Hann window. It convolves each spectrum with a kernel three
bins wide, so neighbouring bins share two of their three components and the
phase step between them is pulled toward zero. A floating-point version with
the keep gate centred on the true shift showed the same pull, so the
arithmetic was not at fault. Bins four apart share no component. The
re-estimator now multiplies each point by the conjugate of the point four
bins away and unwraps the fourfold angle with the current estimate. With the
same tiles, 200 per class:

========================= ================ =================
Shifts (noise 0)          Fit RMS (px)     Pass 2 RMS (px)
========================= ================ =================
integer, -2 to 2          0.040            0.050
under 1 pixel             0.047            0.023
under 4 pixels            0.099            0.108
========================= ================ =================

The slope is now 0.97, the slope of the fit. The re-estimator halves the
error for sub-pixel shifts and stays within 30% of the fit elsewhere. The
remaining shortfall for larger shifts comes from the window as well and is
listed as open in the README.
