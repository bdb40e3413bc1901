set ::tre_mode func
source constraints/tre_common.sdc
