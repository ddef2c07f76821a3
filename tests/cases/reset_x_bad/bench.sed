s/\.hresp(hresp)/.hresp()/
