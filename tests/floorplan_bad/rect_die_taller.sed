# Raise the die's top edge by one row, to 472 rows
s/^DIEAREA \( 0 0 \) \( ([0-9]+) 127170 \) ;$/DIEAREA ( 0 0 ) ( \1 127440 ) ;/
