# =============================================================================
# ring_clear_over_set.sed : a STATUS clear wins over a new OBERR record
# =============================================================================
s/assign ob_error_next = ob_record || (ob_error && !clear_ob);/assign ob_error_next = (ob_record || ob_error) \&\& !clear_ob;/
