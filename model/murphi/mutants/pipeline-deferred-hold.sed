# expect: two accesses to one window bank
# A store that needs the deferred register does not wait for its old entry.
s/if bank_of(store_slot) = read_bank & bank_of(deferred.slot) = read_bank then/if false then/
