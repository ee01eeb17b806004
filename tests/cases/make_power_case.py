#!/usr/bin/env python3
# Small layout of the power breakdown's test cases

import pathlib
import sys

# Write the DEF that the power tables in tests/cases describe
# Layout files are built, never committed, so the case is written here.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_config.scale\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2400 3780 ) N ;
    - engines\[0\].u_engine.u_combine.best\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - engines\[0\].u_engine._000001_ sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
    - rebuffer1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 9600 3780 ) N ;
    - output2 sg13g2_buf_1
      + SOURCE TIMING + PLACED ( 30240 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2400 7560 ) N ;
    - FILLER_0_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 2400 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out_llr + NET out_llr + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk X ) ( u_config.scale\[0\]$_DFF_PP0_ CLK )
      ( engines\[0\].u_engine.u_combine.best\[0\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 2400 7560 ) ( * 3780 )
      NEW Metal3 ( 2400 3780 ) ( 20160 * ) ;
    - _00001_ ( u_config.scale\[0\]$_DFF_PP0_ Q ) ( rebuffer1 A ) + USE SIGNAL ;
    - _00002_ ( rebuffer1 X ) ( engines\[0\].u_engine._000001_ A ) + USE SIGNAL ;
    - _00003_ ( engines\[0\].u_engine._000001_ Y ) ( engines\[0\].u_engine.u_combine.best\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - _00004_ ( engines\[0\].u_engine.u_combine.best\[0\]$_DFF_PN0_ Q ) ( output2 A ) + USE SIGNAL ;
    - out_llr ( PIN out_llr ) ( output2 X ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def main():
    out = pathlib.Path(sys.argv[1])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(DEF)
    print(f"make_power_case: wrote {out}")


if __name__ == "__main__":
    main()
