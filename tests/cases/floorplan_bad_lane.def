# Lane floorplan with u_state_bank1 moved 30 um down, out of the macro row:
# scripts/check_floorplan.py must fail its macros item (and every item that
# needs cells, rows, pins or a grid, which this file leaves out).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185760 185760 ) ;
COMPONENTS 8 ;
- u_state_bank0/u_ram fakeram_256x128 + FIXED ( 21708 99600 ) FN ;
- u_state_bank1/u_ram fakeram_256x128 + FIXED ( 52428 69600 ) N ;
- u_state_bank2/u_ram fakeram_256x128 + FIXED ( 69148 99600 ) FN ;
- u_state_bank3/u_ram fakeram_256x128 + FIXED ( 99868 99600 ) N ;
- u_param_bank0/u_ram fakeram_256x64 + FIXED ( 116588 99600 ) FN ;
- u_param_bank1/u_ram fakeram_256x64 + FIXED ( 116588 141600 ) FN ;
- u_param_bank2/u_ram fakeram_256x64 + FIXED ( 147308 99600 ) N ;
- u_param_bank3/u_ram fakeram_256x64 + FIXED ( 147308 141600 ) N ;
END COMPONENTS
END DESIGN
