# a signal net given a special wire on M8
set block [ord::get_db_block]
set net [[$block findBTerm pkt_in_tvalid] getNet]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] 100000 50000 120000 50080 STRIPE
