VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 100440 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99090 N DO 1820 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- g_bank\[0\].u_macro fakeregfile_128x64 + PLACED ( 10000 60000 ) FN ;
- g_bank\[1\].u_macro fakeregfile_128x64 + PLACED ( 22000 60000 ) N ;
- g_bank\[2\].u_macro fakeregfile_128x64 + PLACED ( 50000 60000 ) N ;
- g_bank\[3\].u_macro fakeregfile_128x64 + PLACED ( 80000 60000 ) N ;
- g_bank\[4\].u_macro fakeregfile_128x64 + PLACED ( 10000 10000 ) FN ;
- g_bank\[5\].u_macro fakeregfile_128x64 + PLACED ( 40000 10000 ) N ;
- g_bank\[6\].u_macro fakeregfile_128x64 + PLACED ( 50000 10000 ) FN ;
- g_bank\[7\].u_macro fakeregfile_128x64 + PLACED ( 80000 10000 ) N ;
- flop fakeregfile_128x64 + PLACED ( 90000 90000 ) N ;
END COMPONENTS
PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 52000 ) N ;
- op_valid + NET op_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100428 50000 ) N ;
END PINS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- op_valid ( PIN op_valid ) ;
END NETS
END DESIGN
