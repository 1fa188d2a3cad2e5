# dpe_top timing views: exceptions added to the functional constraints (ps)

# resets
# rst_n and presetn are asynchronous, each reaches only its synchronizers,
# and the block meets their bound from the pin inside itself. A view would
# turn that bound into a recovery check against the clock at the block's
# pin, with the clock's latency to the synchronizers in it, so the views
# carry no arc for the resets.
set_false_path -from [get_ports {rst_n presetn}]
