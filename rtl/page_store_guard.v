module page_store_guard;
endmodule
