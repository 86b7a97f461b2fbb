# expect: state in S3 differs from the last written
# Take the state memory output in S2 straight from the macro, which holds
# no data in a cycle without a read.
/^    write_back := new_write_back;/a\
    if !port_used then\
      undefine read_data;\
      undefine read_write;\
    endif;
