# expect: state in S3 differs from the last written
# S2 without the write-back bypass.
s/if !isundefined(read_write.bearer) & read_write.bearer = b then/if false then/
