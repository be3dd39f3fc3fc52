# Move cmd_valid from the right edge to the bottom edge
/^    - cmd_valid /,/;$/ {
    s/LAYER M[46] \( -144 -[0-9]+ \) \( 144 [0-9]+ \)/LAYER M5 ( -12 -144 ) ( 12 144 )/
    s/FIXED \( [0-9]+ [0-9]+ \) N ;/FIXED ( 150012 144 ) N ;/
}
