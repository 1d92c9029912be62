9d037756955419cc6e2c00aa631ade81  r3/1_2_yosys.v
8509217f51bba09143156b6c1a189c16  r3/6_final.odb
d3a2af33af7fdef2e5aea97065a940dc  r3/6_final.v
9d037756955419cc6e2c00aa631ade81  r3_eco/1_2_yosys.v
11d1b73687ed727802e646f9e2dbf762  r3_eco/6_final.odb
11ffe818a53255a4f919af66fee745ae  r3_eco/6_final.v
