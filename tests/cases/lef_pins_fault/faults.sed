# two south taps swapped
/PIN cam_pixels\[0\]$/,/END cam_pixels\[0\]$/s/RECT .*/RECT  91.58 0 91.78 0.72 ;/
/PIN cam_pixels\[1\]$/,/END cam_pixels\[1\]$/s/RECT .*/RECT  81.98 0 82.18 0.72 ;/

# scan_en on Metal4
/PIN scan_en$/,/END scan_en$/s/^\( *\)LAYER Metal3 ;/\1LAYER Metal4 ;/

# alarm on the east edge
s/RECT  3903.26 0 3903.46 0.72 ;/RECT  3949.28 40.32 3950 40.52 ;/

# msg_in_ready an input
/PIN msg_in_ready$/,/END msg_in_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/

# disp_eof[2] renamed
s/disp_eof\[2\]$/disp_eof[3]/

# VSS an input
/PIN VSS$/,/END VSS$/s/DIRECTION INOUT/DIRECTION INPUT/
