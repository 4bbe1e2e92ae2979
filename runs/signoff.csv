name,figure,value
miastko_ilb,power_mw,95.2688
