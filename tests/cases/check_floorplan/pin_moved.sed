# Move tex_req_valid off the west edge onto the south edge
/^    - tex_req_valid + NET tex_req_valid/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 20000 0 ) N ;/
